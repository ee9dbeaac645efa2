#!/usr/bin/env python3
"""Simulation copies of the kit's cell and SRAM models for the netlist tests."""

import argparse
import os
import re
import sys

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL = os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
SRAM_DIR = os.path.join(PDK, "sg13g2_sram", "verilog")
CORES = {
    "1P": os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    "2P": os.path.join(SRAM_DIR, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
}
CORE_MODULES = {"1P": "SRAM_1P_behavioral_bm_bist", "2P": "SRAM_2P_behavioral_bm_bist"}

# MBIST_STATUS macro numbers against the macro instances of the netlist
MACRO_INSTANCES = ["u_core.u_dispatch.u_queue_ram.u_macro"]
for lane in range(4):
    MACRO_INSTANCES.append(f"u_core.g_lane[{lane}].u_lane.u_change_ram_a.u_macro")
    MACRO_INSTANCES.append(f"u_core.g_lane[{lane}].u_lane.u_change_ram_b.u_macro")
for lane in range(4):
    MACRO_INSTANCES.append(f"u_core.g_lane[{lane}].u_lane.u_raster_ram.u_macro")

DELAY_DEFINE = "`ifndef NETSIM_CLK_TO_Q\n`define NETSIM_CLK_TO_Q 0.1\n`endif\n"


def fail(message):
    sys.exit(f"sim_models: {message}")


def read(path):
    with open(path) as handle:
        return handle.read()


def substitute(pattern, replacement, text, what):
    result, count = re.subn(pattern, replacement, text, flags=re.M)
    if count == 0:
        fail(f"no match for {what}; the kit's model has changed")
    return result


def delayed_core(kind):
    # Read data gets the same clock-to-output delay as the flops, because the
    # macro clock pins sit on their own branch of the tree and a zero-delay
    # output races the read registers behind it.
    text = read(CORES[kind])
    return substitute(r"^assign\s+(\w+_DOUT)\s*=\s*(\w+);",
                      r"assign #(`NETSIM_CLK_TO_Q) \1 = \2;", text, f"{kind} read data")


def write_cells(out_dir):
    # Sequential outputs get a small delay, because with zero delay a flop
    # behind more clock buffers samples its neighbour's new value.
    text = read(STDCELL)
    text = substitute(r"buf \((Q|Q_N), (int_fwire_IQN?)\);",
                      r"buf #(`NETSIM_CLK_TO_Q) (\1, \2);", text, "flop outputs")
    with open(os.path.join(out_dir, "sg13g2_stdcell_delayed.v"), "w") as handle:
        handle.write(DELAY_DEFINE + text)

    with open(os.path.join(out_dir, "sram_cores_delayed.v"), "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + DELAY_DEFINE)
        for kind in ("1P", "2P"):
            handle.write(delayed_core(kind))

    # The bond pads in a placed netlist have no Verilog view in the kit.
    with open(os.path.join(out_dir, "physical_cells.v"), "w") as handle:
        handle.write("module bondpad_70x70 (inout pad);\nendmodule\n")


def plain_name(name):
    return name.replace("\\", "").strip()


def write_fault(args):
    if not 0 <= args.macro < len(MACRO_INSTANCES):
        fail(f"macro {args.macro} out of range")
    target = MACRO_INSTANCES[args.macro]

    # Find the instance and its cell in the netlist
    netlist = read(args.netlist)
    instance_line = re.compile(r"^(\s*)(RM_IHPSG13_\w+)(\s+)(\\\S+\s|\S+)(\s*\()", re.M)
    found = [m for m in instance_line.finditer(netlist) if plain_name(m.group(4)) == target]
    if len(found) != 1:
        fail(f"found {len(found)} instances named {target} in {args.netlist}")
    match = found[0]
    cell = match.group(2)
    stuck_cell = cell + "_stuck"
    kind = "1P" if "_1P_" in cell else "2P"

    # Stuck core: every write of the chosen word keeps the chosen bit
    core = delayed_core(kind)
    core_module = CORE_MODULES[kind]
    core = substitute(rf"^module\s+{core_module}\b", f"module {core_module}_stuck", core, "core module")
    core = substitute(r"^(\s*)(memory|mem_arr)\[(\w+)\]\s*<=\s*(.+);",
                      r"\1\2[\3] <= stuck_word(\3, \4);", core, "array writes")
    function = (
        f"\nparameter STUCK_ADDRESS = {args.address};\n"
        f"parameter STUCK_BIT = {args.bit};\n"
        f"parameter STUCK_VALUE = 1'b{args.value};\n\n"
        "function [P_DATA_WIDTH-1:0] stuck_word(input [P_ADDR_WIDTH-1:0] address,\n"
        "                                       input [P_DATA_WIDTH-1:0] word);\n"
        "  begin\n"
        "    stuck_word = word;\n"
        "    if (address == STUCK_ADDRESS)\n"
        "      stuck_word[STUCK_BIT] = STUCK_VALUE;\n"
        "  end\n"
        "endfunction\n\n"
        "endmodule"
    )
    core = substitute(r"^endmodule\s*$", function.replace("\\", "\\\\"), core, "endmodule")

    # Cell wrapper renamed, pointing at the stuck core
    wrapper = read(os.path.join(SRAM_DIR, cell + ".v"))
    wrapper = substitute(rf"^module\s+{cell}\b", f"module {stuck_cell}", wrapper, "cell module")
    wrapper = substitute(rf"^(\s*){core_module}\b", rf"\1{core_module}_stuck", wrapper, "core instance")

    with open(os.path.join(args.out_dir, "sram_stuck.v"), "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + DELAY_DEFINE + core + "\n" + wrapper)

    start, end = match.span(2)
    with open(args.netlist_out, "w") as handle:
        handle.write(netlist[:start] + stuck_cell + netlist[end:])
    print(f"sim_models: macro {args.macro} ({target}, {cell}) stuck at {args.value} "
          f"in bit {args.bit} of address {args.address}")


def write_tie(args):
    # One pin of one instance is tied to a constant, as a mutant of the
    # netlist that only the netlist's own tests can see
    netlist = read(args.netlist)
    instance_line = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\(", re.M)
    found = [m for m in instance_line.finditer(netlist) if plain_name(m.group(2)) == args.instance]
    if len(found) != 1:
        fail(f"found {len(found)} instances named {args.instance} in {args.netlist}")
    start = found[0].end()
    end = netlist.find(");", start)
    if end < 0:
        fail(f"no end to the connections of {args.instance}")
    connections = netlist[start:end]
    pin = re.compile(rf"\.{args.pin}\s*\(([^()]*)\)")
    pins = list(pin.finditer(connections))
    if len(pins) != 1:
        fail(f"found {len(pins)} connections of pin {args.pin} on {args.instance}")
    net = pins[0].group(1).strip()
    tied = pin.sub(f".{args.pin}(1'b{args.value})", connections)
    with open(args.netlist_out, "w") as handle:
        handle.write(netlist[:start] + tied + netlist[end:])
    print(f"sim_models: {args.instance} ({found[0].group(1)}) pin {args.pin} tied to {args.value}, "
          f"was {net}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("out_dir")
    fault = commands.add_parser("fault")
    fault.add_argument("out_dir")
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--netlist-out", required=True)
    fault.add_argument("--macro", type=int, required=True)
    fault.add_argument("--address", type=int, required=True)
    fault.add_argument("--bit", type=int, required=True)
    fault.add_argument("--value", type=int, choices=(0, 1), required=True)
    tie = commands.add_parser("tie")
    tie.add_argument("out_dir")
    tie.add_argument("--netlist", required=True)
    tie.add_argument("--netlist-out", required=True)
    tie.add_argument("--instance", required=True)
    tie.add_argument("--pin", required=True)
    tie.add_argument("--value", type=int, choices=(0, 1), required=True)
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    if args.command == "cells":
        write_cells(args.out_dir)
    elif args.command == "tie":
        write_tie(args)
    else:
        write_fault(args)


if __name__ == "__main__":
    main()
