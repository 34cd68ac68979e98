#!/usr/bin/env python3
# Proof copies of modules with a surviving mutant applied

import argparse
import sys
from pathlib import Path


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutants: {where}: expected one '{old.strip().splitlines()[0]}', found {count}")
    return text.replace(old, new)


# Survivor: bit 1 of the OR that sets the load-started flag of the CU being loaded, inverted. The control
# variant holds that bit at 0, which reopens a loaded CU and must be found by the proof.
def sequencer(rtl, out, variant):
    where = "gpm_sequencer.sv"
    text = (rtl / where).read_text()
    text = replace_once(text, "module gpm_sequencer #(", "module gpm_sequencer_mutant #(", where)
    if variant == "survivor":
        bit_1 = "~(started_after_header[1] | load_cu_q)"
    else:
        bit_1 = "1'b0"
    text = replace_once(text,
                        "      if (can_load) begin\n"
                        "        cu_load_started_q[load_cu_q] <= 1'b1;\n"
                        "      end\n",
                        "      if (can_load) begin\n"
                        "        cu_load_started_q[load_cu_q] <= 1'b1;\n"
                        f"        cu_load_started_q[1] <= {bit_1};\n"
                        "      end\n", where)
    text = replace_once(text,
                        "  // Update the CU descriptors\n",
                        "  // Flags after a header has cleared its own, the OR's other input\n"
                        "  logic [1:0] started_after_header;\n\n"
                        "  always_comb begin\n"
                        "    started_after_header = cu_load_started_q;\n"
                        "    if (take_header) begin\n"
                        "      started_after_header[alloc_cu_q] = 1'b0;\n"
                        "    end\n"
                        "  end\n\n"
                        "  // Update the CU descriptors\n", where)
    (out / "gpm_sequencer_mutant.sv").write_text(text)


# Survivor: the term 'row_valid & active' of the lane clock gate's enable stuck at 1, so the gate stays
# open. The control variant holds the term at 0, which drops the first row of a pass into an empty lane.
def lane(rtl, out, variant):
    where = "gpm_lane.sv"
    text = (rtl / where).read_text()
    text = replace_once(text, "module gpm_lane (", "module gpm_lane_mutant (", where)
    if variant == "survivor":
        term = "1'b1"
    else:
        term = "1'b0"
    text = replace_once(text,
                        "    .enable      ((row_valid & active) | pipe_busy | rst),\n",
                        f"    .enable      ({term} | pipe_busy | rst),\n", where)
    (out / "gpm_lane_mutant.sv").write_text(text)


# Survivor: the value that reset gives write_valid stuck at 1, so the slice writes one word of its next mask in
# reset and in the cycle after. The control variant feeds write_valid from run instead of step_valid, which
# writes a cycle early with the address and last flag of the stage behind, and must be found by the proof.
def weight_gen(rtl, out, variant):
    where = "gpm_weight_gen.sv"
    text = (rtl / where).read_text()
    text = replace_once(text, "module gpm_weight_gen (", "module gpm_weight_gen_mutant (", where)
    if variant == "survivor":
        text = replace_once(text,
                            "      step_valid   <= 1'b0;\n"
                            "      write_valid  <= 1'b0;\n"
                            "    end else if (build_start) begin\n",
                            "      step_valid   <= 1'b0;\n"
                            "      write_valid  <= 1'b1;\n"
                            "    end else if (build_start) begin\n", where)
    else:
        text = replace_once(text,
                            "      write_valid <= step_valid;\n",
                            "      write_valid <= run;\n", where)
    (out / "gpm_weight_gen_mutant.sv").write_text(text)


MUTANTS = {
    "load-started": ("sequencer", sequencer),
    "lane-gate": ("lane", lane),
    "weight-gen": ("weight slice", weight_gen),
}


def main():
    parser = argparse.ArgumentParser(description="Write a module's mutant copy for a proof")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("variant", choices=["survivor", "control"])
    parser.add_argument("rtl", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    name, write = MUTANTS[args.mutant]
    write(args.rtl, args.out, args.variant)
    print(f"mutants: {args.variant} copy of the {name} written to {args.out}")


if __name__ == "__main__":
    main()
