#!/usr/bin/env python3
import sys

from ports import read_ports


def main():
    ports = read_ports(sys.argv[1])
    lines = ["module port_trace ("]
    lines.append("  input clk,")
    lines.extend("  input [%d:0] %s," % (width - 1, name) for _, name, width in ports)
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")
    lines.append("  longint edge_count = 0;")
    lines.append("  always @(posedge clk) edge_count++;")
    for _, name, width in ports:
        lines.append("  logic [%d:0] last_%s;" % (width - 1, name))
        lines.append("  bit seen_%s = 0;" % name)

    # every port that changed since the last falling edge, once per cycle
    lines.append("  always @(negedge clk) begin")
    for direction, name, _ in ports:
        lines.append("    if (!seen_%s || %s !== last_%s) begin" % (name, name, name))
        lines.append('      $display("PT %%0d %s %s %%h", edge_count, %s);' % (direction[0], name, name))
        lines.append("      last_%s = %s;" % (name, name))
        lines.append("      seen_%s = 1;" % name)
        lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    lines.append("")
    connections = ", ".join(".%s(%s)" % (name, name) for _, name, _ in ports)
    lines.append("bind orrville_hmb port_trace u_port_trace (.clk(clk), %s);" % connections)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
