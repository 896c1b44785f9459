#!/usr/bin/perl
# replaces each macro's own clock gate by a buffer from its clock input, and fails unless it finds 18
use strict;
use warnings;

local $/;
my $text = <STDIN>;
my $count = 0;
$text =~ s{ICGx\w+_ASAP7_75t_L\s+(\\u_\w+\.u_collar_\w+\.u_clock_gate\S*)\s*\((.*?)\);}{
    my ($name, $pins) = ($1, $2);
    my ($clock) = $pins =~ /\.CLK\(\s*(\\\S+\s|[^()\s]+)\s*\)/;
    my ($gated) = $pins =~ /\.GCLK\(\s*(\\\S+\s|[^()\s]+)\s*\)/;
    die "no CLK or GCLK on $name\n" unless defined $clock && defined $gated;
    $count++;
    "BUFx2_ASAP7_75t_L $name (.A($clock), .Y($gated));"
}gse;
die "$count macro gates replaced, not 18\n" unless $count == 18;
print $text;
