#!/usr/bin/env python3
"""Bad input for the access right after presetn: the APB side's reset synchronizer
with a first stage that is never reset, written over a copy of the RTL."""
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path, help="folder of the RTL to copy from")
parser.add_argument("target", type=pathlib.Path, help="folder of the copy to change")
args = parser.parse_args()

sync = (args.source / "rob_reset_sync.sv").read_text()
control = (args.source / "rob_reset_ctrl.sv").read_text()

# Stage 1 taken out of the reset branch, in a module of its own
reset_branch = "      stage1 <= 1'b0;\n      stage2 <= 1'b0;\n"
if sync.count(reset_branch) != 1 or sync.count("module rob_reset_sync (") != 1:
    sys.exit("apb_sync_stage1_no_reset: rob_reset_sync.sv is not in the expected form")
faulty = sync.replace("module rob_reset_sync (", "module rob_reset_sync_stage1_free (")
faulty = faulty.replace(reset_branch, "      stage2 <= 1'b0;\n")
faulty = faulty.replace("always_ff @(posedge clk or negedge rst_in_n) begin\n"
                        "    if (!rst_in_n) begin\n      stage2 <= 1'b0;\n    end else begin\n"
                        "      stage1 <= 1'b1;\n      stage2 <= stage1;\n    end\n  end",
                        "always_ff @(posedge clk) begin\n    stage1 <= 1'b1;\n  end\n\n"
                        "  always_ff @(posedge clk or negedge rst_in_n) begin\n    if (!rst_in_n) begin\n"
                        "      stage2 <= 1'b0;\n    end else begin\n      stage2 <= stage1;\n    end\n  end")
if "always_ff @(posedge clk) begin\n    stage1 <= 1'b1;" not in faulty:
    sys.exit("apb_sync_stage1_no_reset: could not take stage1 out of the reset")
(args.target / "rob_reset_sync.sv").write_text(sync + "\n" + faulty)

# Only the APB side's instance takes the faulty copy
instance = "  rob_reset_sync u_apb_sync ("
if control.count(instance) != 1:
    sys.exit("apb_sync_stage1_no_reset: rob_reset_ctrl.sv has no single u_apb_sync")
(args.target / "rob_reset_ctrl.sv").write_text(control.replace(instance, "  rob_reset_sync_stage1_free u_apb_sync ("))
print("apb_sync_stage1_no_reset: u_apb_sync.stage1 is never reset in", args.target)
