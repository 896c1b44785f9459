#!/usr/bin/env python3
"""Writes the gate hold proofs: a bind file and an sby job for each unit.

Every gated bank of the RTL is listed here with its clock, its gate enable
and its registers.  Each job reads the unit with formal/clock_gate_open.v, so
every bank is clocked in every cycle, binds formal/gate_hold.sv to each bank
and proves by induction that a bank whose enable was low keeps its value.
"""
import argparse
import os

BANKS = {}
FILES = {
    "ring_bank": ["rtl/ring_bank.v", "rtl/mbist_collar.v", "formal/sram_256x64_free.v"],
    "delta_journal": ["rtl/delta_journal.v", "rtl/mbist_collar.v", "formal/sram_256x64_free.v"],
    "read_tracker": ["rtl/read_tracker.v"],
    "page_table": ["rtl/page_table.v"],
    "stream_table": ["rtl/stream_table.v"],
    "cfg_regs": ["rtl/cfg_regs.v", "rtl/cfg_command.v"],
}

# the tracker forms pf_take from pf_valid
ASSUMPTIONS = {
    "stream_table": "module stream_table_inputs (input pf_take, input pf_valid);\n"
                    "    always @(*) if (pf_take) assume (pf_valid);\n"
                    "endmodule\n"
                    "bind stream_table stream_table_inputs inputs (.*);\n",
}


def bank(unit, clock, load, state, width):
    BANKS.setdefault(unit, []).append((clock, load, state, width))


for e in range(8):
    bank("ring_bank", "clk", f"g_line[{e}].line_load", f"f_data[{e}]", 128)
for m in range(4):
    bank("ring_bank", "clk", f"g_port[{m}].port_load", f"{{port_addr[{m}], port_wdata[{m}]}}", 72)
bank("ring_bank", "clk", "rmw_load", "{rmw_addr, rmw_word, rmw_ppa}", 41)

bank("delta_journal", "clk", "port_load", "{port_addr, port_wdata}", 72)
bank("delta_journal", "clk", "read_load", "read_data", 64)

for n in range(34):
    bank("read_tracker", "clk", f"g_entry[{n}].entry_load",
         f"{{e_valid[{n}], e_line[{n}], e_error[{n}], e_stream[{n}], e_slot[{n}], e_page[{n}], e_beat[{n}]}}", 36)
bank("read_tracker", "clk", "address_load", "{ar_addr_q, ar_id_q, ar_len_q}", 78)

for s in range(16):
    bank("page_table", "clk", f"g_slot[{s}].slot_load",
         f"{{valid[{s}], poisoned[{s}], page[{s}], head[{s}], count[{s}], issued[{s}]}}", 41)

for s in range(4):
    bank("stream_table", "clk", f"g_window[{s}].base_load",
         f"{{base[{s}], base_high_plus[{s}], query_base_low[{s}]}}", 50)
    bank("stream_table", "clk", f"g_age[{s}].age_load", f"age[{s}][31:16]", 16)
    bank("stream_table", "clk", f"g_tag[{s}].tag_load",
         "{" + ", ".join(f"tag[{16 * s + k}]" for k in range(16)) + "}", 64)
bank("stream_table", "clk", "claim_load", "{claim_chunk, claim_high_plus, claim_victim, victim_hot}", 51)
bank("stream_table", "clk", "history_load",
     "{" + ", ".join(f"history[{k}]" for k in range(8)) + ", history_valid, confirm_chunk}", 233)
bank("stream_table", "clk", "prefetch_load", "{pf_stream_q, pf_chunk_q, round_robin}", 29)

bank("cfg_regs", "cfg_clk", "base_lo_load", "base_lo_q", 20)
bank("cfg_regs", "cfg_clk", "base_hi_load", "base_hi_q", 32)
bank("cfg_regs", "cfg_clk", "size_load", "size_q", 32)
bank("cfg_regs", "cfg_clk", "claim_age_load", "claim_age_q", 32)
bank("cfg_regs", "cfg_clk", "write_data_load", "{w_data_q, w_strb_q}", 36)
bank("cfg_regs", "cfg_clk", "read_data_load", "rdata_q", 32)

# the wide derivative's ring bank: one 128-bit macro a bank, the whole line in each port register
WIDE_RING_FILES = ["rtl/ring_bank.v", "rtl/mbist_collar_wide.v", "formal/sram_256x128_free.v"]
WIDE_RING_BANKS = [("clk", f"g_line[{e}].line_load", f"f_data[{e}]", 128) for e in range(8)]
WIDE_RING_BANKS += [("clk", f"g_port[{m}].port_load", f"{{port_addr[{m}], port_wdata[{m}]}}", 136) for m in range(2)]
WIDE_RING_BANKS += [("clk", "rmw_load", "{rmw_addr, rmw_entry, rmw_ppa}", 42)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for the jobs")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to prove")
    parser.add_argument("--wide", action="store_true", help="the ring bank of level orrville_hmb_wide")
    args = parser.parse_args()
    if args.wide:
        BANKS["ring_bank"] = WIDE_RING_BANKS
        FILES["ring_bank"] = WIDE_RING_FILES
    os.makedirs(args.out, exist_ok=True)

    for unit, banks in BANKS.items():
        with open(f"{args.out}/{unit}_binds.sv", "w") as binds:
            binds.write(ASSUMPTIONS.get(unit, ""))
            for index, (clock, load, state, width) in enumerate(banks):
                binds.write(f"bind {unit} gate_hold #(.WIDTH({width})) hold_{index} "
                            f"(.clk({clock}), .load({load}), .state({state}));\n")
        files = [path.replace("rtl/", f"{os.path.abspath(args.rtl)}/", 1) if path.startswith("rtl/")
                 else os.path.abspath(path) for path in FILES[unit]]
        files += [os.path.abspath("formal/clock_gate_open.v"), os.path.abspath("formal/gate_hold.sv")]
        names = " ".join(os.path.basename(path) for path in files)
        with open(f"{args.out}/{unit}.sby", "w") as job:
            job.write(f"""[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
read_slang {names} {unit}_binds.sv --top {unit}
prep -top {unit}
memory_map
opt -fast

[files]
""" + "\n".join(files) + f"\n{unit}_binds.sv\n")
        print(f"{unit}: {len(banks)} banks")
    print(f"{sum(len(banks) for banks in BANKS.values())} banks in all")


if __name__ == "__main__":
    main()
