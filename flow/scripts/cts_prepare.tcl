set block [ord::get_db_block]

# macro clock gates
# each macro is clocked through its own gate, and the gates leave the clock net while the tree is built,
# because the tree builder would give them a branch of their own clocked well ahead of the registers.
# cts_finish.tcl hangs every gate back on the register tree one level above the leaves.
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set gate ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || [llength [$net getITerms]] != 2} {
    utl::error FLW 41 "[$inst getName] is not clocked by a gate of its own"
  }
  [$gate findITerm CLK] disconnect
  incr gates
}
utl::report "macro clock gates off the tree: $gates"
