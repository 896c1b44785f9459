#!/usr/bin/env python3
import sys

from ports import inputs, read_ports


def main():
    ports = read_ports(sys.argv[1])
    widest = max(width for _, _, width in ports)
    lines = ["module replay_tb;"]
    lines.append("  logic clk = 0;")
    lines.append("  logic cfg_clk = 0;")
    for _, name, width in ports:
        lines.append("  logic [%d:0] %s;" % (width - 1, name))
    lines.append("  logic [%d:0] value;" % (widest - 1))
    lines.append("  longint cycles;")
    lines.append("  longint cycle;")
    lines.append("  int number;")
    lines.append("  int file;")
    lines.append("  int status;")
    lines.append("  string path;")
    lines.append("")
    connections = ", ".join(".%s(%s)" % (name, name) for _, name, _ in ports)
    lines.append("  orrville_hmb dut (.clk(clk), .cfg_clk(cfg_clk), %s);" % connections)
    lines.append("")
    lines.append("  task automatic apply();")
    lines.append("    case (number)")
    for number, (name, width) in enumerate(inputs(ports)):
        lines.append("      %d: %s = value[%d:0];" % (number, name, width - 1))
    lines.append('      default: $fatal(1, "no input numbered %0d", number);')
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")

    # inputs of cycle c change 0.3 ns after edge c, as the bench drives them a
    # quarter period after the edge, and the trace is taken at the falling edge
    lines.append("  initial begin")
    lines.append('    if (!$value$plusargs("inputs=%s", path)) $fatal(1, "no +inputs");')
    lines.append('    file = $fopen(path, "r");')
    lines.append('    if (file == 0) $fatal(1, "cannot open %s", path);')
    lines.append('    if ($fscanf(file, "%d\\n", cycles) != 1) $fatal(1, "no cycle count in %s", path);')
    lines.append('    status = $fscanf(file, "%d %d %h\\n", cycle, number, value);')
    lines.append("    while (status == 3 && cycle == 0) begin")
    lines.append("      apply();")
    lines.append('      status = $fscanf(file, "%d %d %h\\n", cycle, number, value);')
    lines.append("    end")
    lines.append("    #1;")
    lines.append("    for (longint c = 1; c <= cycles; c++) begin")
    lines.append("      clk = 1;")
    lines.append("      cfg_clk = !cfg_clk;")
    lines.append("      #0.3;")
    lines.append("      while (status == 3 && cycle == c) begin")
    lines.append("        apply();")
    lines.append('        status = $fscanf(file, "%d %d %h\\n", cycle, number, value);')
    lines.append("      end")
    lines.append('      if (status == 3 && cycle < c) $fatal(1, "input of cycle %0d out of order", cycle);')
    lines.append("      #0.2;")
    lines.append("      clk = 0;")
    lines.append("      #0.5;")
    lines.append("    end")
    lines.append('    if (status != -1) $fatal(1, "inputs left after cycle %0d", cycles);')
    lines.append('    $display("REPLAY DONE %0d cycles", cycles);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
