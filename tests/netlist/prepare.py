#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare.py
# Netlist copy and chain tables for netlist simulation
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

import exchange_start

DOMAINS = {"core": 0, "lnk": 1, "pclk": 2}

# Ends of the reset exchanges whose loop the incomplete start leaves unknown,
# by fault. One register alone is not enough, because its held neighbours
# make it known at its next edge, and nor is one crossing-buffer end, whose
# peer's drawn loop settles it.
EXCHANGE_LEFT_OUT = {"exchange-incomplete": "u_registers.u_core_channel.u_exchange.",
                     "crossing-exchange-incomplete": "u_crossing_buffer."}

# Synchronizer stage pairs whose first stage samples another domain. In
# capture the source domain does not pulse, so the pair's next state follows
# from the loaded pattern alone.
PAIR_PATTERN = re.compile(r"^(?P<base>.*u_\w+_sync)\.first_stage(?P<bit>\[\d+\])?\$_DFF_P_$")

CELL_PATTERN = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)(\s+)(\S+)")


def fail(message):
    print(f"prepare: {message}", file=sys.stderr)
    sys.exit(1)


def escaped(name):
    return f"\\{name} "


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def map_flavours(text):
    # The kit's Verilog models exist for RVT only, and the LVT and SLVT cells
    # have the same function, so every instance is mapped to its RVT twin.
    lines = text.split("\n")
    for number, line in enumerate(lines):
        match = CELL_PATTERN.match(line)
        if match and match.group(3) != "R":
            lines[number] = CELL_PATTERN.sub(r"\1\2_ASAP7_75t_R\4\5", line, count=1)
    return "\n".join(lines)


def instance_text(text, name):
    start = text.find(f" {escaped(name)} (")
    if start < 0:
        start = text.find(f" {name} (")
    if start < 0:
        fail(f"instance {name} is not in the netlist")
    end = text.find(";", start)
    return start, end


def pin_net(text, name, pin):
    start, end = instance_text(text, name)
    match = re.search(rf"\.{pin}\(([^)]*)\)", text[start:end])
    if not match:
        fail(f"instance {name} has no pin {pin}")
    return match.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = instance_text(text, name)
    body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        fail(f"instance {name} has no pin {pin}")
    return text[:start] + body + text[end:]


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each fault spoils the copy in one known way, so that a bench can be seen
# to fail on it.
def apply_fault(fault, text, chains):
    if fault == "chain-skip":
        chain = chains[3]["flops"]
        text = set_pin(text, chain[101], "SI", pin_net(text, chain[99], "QN"))
    elif fault == "chain-length":
        chains[5]["length"] += 1
    elif fault == "chain-polarity":
        chain = chains[12]["flops"]
        net = pin_net(text, chain[40], "SI")
        text = set_pin(text, chain[40], "SI", "scan_fault_inverted")
        text = text.replace("\nendmodule", f"\n INVx1_ASAP7_75t_R scan_fault_inverter (.A({net}), .Y(scan_fault_inverted));\n"
                                           " wire scan_fault_inverted;\nendmodule", 1)
    elif fault == "ready-unknown":
        text = text.replace("\nendmodule", "\n wire ready_fault_open;\nendmodule", 1)
        text = re.sub(r"\.(\w+)\(apb_ready\)", r".\1(ready_fault_open)", text, count=1)
        text = text.replace("\nendmodule", "\n assign apb_ready = ready_fault_open ^ 1'bx;\nendmodule", 1)
    elif fault == "count-forced":
        # The core controller reads a count of two or three whatever the
        # register file holds, so it gives two pulses for every count.
        count = "u_core_occ.u_count_sync.second_stage[1]$_DFF_P_"
        net = pin_net(text, count, "QN")
        text = set_pin(text, count, "QN", "count_fault_open")
        text = text.replace("\nendmodule", f"\n wire count_fault_open;\n assign {net} = 1'b0;\nendmodule", 1)
    elif fault == "switch-single-stage":
        # The core switch's second stage samples the request itself, so the
        # scan_en fall reaches a stage that is timed as synchronous.
        first = switch_stage(text, "core", "first")
        second = switch_stage(text, "core", "second")
        text = set_pin(text, second, "D", pin_net(text, first, "D"))
    elif fault == "gate-on-scan-en":
        for occ in ("u_core_occ", "u_lnk_occ"):
            text = set_pin(text, f"{occ}.u_switch.u_functional_gate.u_icg", "SE", "scan_en")
    elif fault in EXCHANGE_LEFT_OUT:
        pass
    elif fault is not None:
        fail(f"unknown fault {fault}")
    return text


# ----------------------------------------------------------------------------
# Tables for the benches
# ----------------------------------------------------------------------------

def chain_table(chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    domains = ", ".join(str(DOMAINS[chain["domain"]]) for chain in chains)
    longest = max(chain["length"] for chain in chains)
    return (f"localparam int CHAINS = {len(chains)};\n"
            f"localparam int LONGEST = {longest};\n"
            f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"localparam int CHAIN_DOMAIN [CHAINS] = '{{{domains}}};\n")


def pair_table(chains):
    where = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            where[flop] = (chain["index"], position, chain["domain"])

    pairs = []
    for flop, (chain, position, domain) in sorted(where.items()):
        match = PAIR_PATTERN.match(flop)
        if not match or domain == "pclk":
            continue
        second = f"{match.group('base')}.second_stage{match.group('bit') or ''}$_DFF_P_"
        if second not in where or where[second][2] != domain:
            continue
        pairs.append((flop, where[flop], second, where[second]))

    for domain in ("core", "lnk"):
        if not any(first[2] == domain for _, first, _, _ in pairs):
            fail(f"no synchronizer pair in the {domain} domain to predict")

    lines = [f"localparam int PAIRS = {len(pairs)};",
             f"logic [PAIRS-1:0] pair_first_d;",
             f"logic [PAIRS-1:0] pair_first_qn;",
             f"logic [PAIRS-1:0] pair_second_qn;",
             f"logic [PAIRS-1:0] pair_first_clk;"]
    chain_first = ", ".join(str(first[0]) for _, first, _, _ in pairs)
    position_first = ", ".join(str(first[1]) for _, first, _, _ in pairs)
    chain_second = ", ".join(str(second[0]) for _, _, _, second in pairs)
    position_second = ", ".join(str(second[1]) for _, _, _, second in pairs)
    domain = ", ".join(str(DOMAINS[first[2]]) for _, first, _, _ in pairs)
    lines += [f"localparam int PAIR_FIRST_CHAIN [PAIRS] = '{{{chain_first}}};",
              f"localparam int PAIR_FIRST_POSITION [PAIRS] = '{{{position_first}}};",
              f"localparam int PAIR_SECOND_CHAIN [PAIRS] = '{{{chain_second}}};",
              f"localparam int PAIR_SECOND_POSITION [PAIRS] = '{{{position_second}}};",
              f"localparam int PAIR_DOMAIN [PAIRS] = '{{{domain}}};"]
    for index, (first, _, second, _) in enumerate(pairs):
        lines.append(f"assign pair_first_d[{index}] = dut.{escaped(first)}.D;")
        lines.append(f"assign pair_first_qn[{index}] = dut.{escaped(first)}.QN;")
        lines.append(f"assign pair_second_qn[{index}] = dut.{escaped(second)}.QN;")
        lines.append(f"assign pair_first_clk[{index}] = dut.{escaped(first)}.CLK;")
    lines.append("localparam string PAIR_NAME [PAIRS] = '{" +
                 ", ".join(f'"{first.split("$")[0]}"' for first, _, _, _ in pairs) + "};")
    return "\n".join(lines) + "\n"


# The output gate of each switch ORs the functional leg, taken from the
# clock gate's GCLK, with the scan leg. Its output net is the root of the tree.
SWITCHES = {"core": "u_core_occ.u_switch", "lnk": "u_lnk_occ.u_switch", "pclk": "u_pclk_mux"}

# Stages of each controller's switch, of which the first samples scan_en.
# Synthesis names them after the register that it mapped, so the suffix
# varies.
SWITCH_STAGE = r"u_{domain}_occ\.u_switch\.functional_{stage}\$\w+"
FIRST_STAGE = SWITCH_STAGE.replace("{stage}", "first")


def switch_stage(text, domain, stage):
    names = re.findall(rf"^\s*\S+\s+\\({SWITCH_STAGE.format(domain=domain, stage=stage)}) ", text, re.M)
    if len(names) != 1:
        fail(f"{len(names)} {stage} stages of the {domain} switch in the netlist")
    return names[0]


def net_readers(text, net):
    pattern = re.compile(rf"\.(\w+)\(\s*{re.escape(net)}\s*\)")
    readers = []
    for match in pattern.finditer(text):
        start = text.rfind(";", 0, match.start()) + 1
        header = re.match(r"\s*(\S+)\s+(\\\S+ |\S+)\s*\(", text[start:match.start()])
        if header:
            readers.append((header.group(2).strip().lstrip("\\"), match.group(1)))
    return readers


def root_table(text):
    lines = []
    for domain, switch in SWITCHES.items():
        gated = pin_net(text, f"{switch}.u_functional_gate.u_icg", "GCLK")
        readers = [reader for reader in net_readers(text, gated) if reader[1] != "GCLK"]
        if len(readers) != 1:
            fail(f"the {domain} clock gate output {gated} has {len(readers)} readers, expected the switch's output gate")
        root = pin_net(text, readers[0][0], "Y")
        name = escaped(root[1:].strip()) if root.startswith("\\") else root
        lines.append(f"assign {domain}_root = dut.{name};")

    for domain in ("core", "lnk"):
        first = escaped(switch_stage(text, domain, "first"))
        lines.append(f"assign {domain}_first_d = dut.{first}.D;")
        lines.append(f"assign {domain}_first_clk = dut.{first}.CLK;")
    return "\n".join(lines) + "\n"


def sink_table(chains):
    # The output stage of each reset synchronizer is a scan flop on the
    # ungated root of its tree, so it sees every edge that the root passes.
    flops = {flop for chain in chains for flop in chain["flops"]}
    lines = []
    for domain, unit in (("core", "u_core_rst_sync"), ("lnk", "u_lnk_rst_sync"), ("pclk", "u_apb_rst_sync")):
        sink = f"{unit}.domain_n$_DFF_P_"
        if sink not in flops:
            fail(f"no scan flop {sink} to watch the {domain} tree at")
        lines.append(f"assign {domain}_sink = dut.{escaped(sink)}.CLK;")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--fault")
    parser.add_argument("--exchange-start", action="store_true",
                        help="also write the seeded start of the reset exchange's loop")
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"no netlist at {args.netlist}")
    text = map_flavours(args.netlist.read_text())

    chains = []
    if args.chains:
        if not args.chains.is_file():
            fail(f"no chain description at {args.chains}")
        chains = json.loads(args.chains.read_text())["chains"]
        if [chain["index"] for chain in chains] != list(range(len(chains))):
            fail("chains are not numbered from 0 in order")
        for chain in chains:
            if chain["length"] != len(chain["flops"]):
                fail(f"chain {chain['index']} gives length {chain['length']} for {len(chain['flops'])} flops")

    text = apply_fault(args.fault, text, chains)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "netlist.v").write_text(text)
    if args.exchange_start:
        left_out = EXCHANGE_LEFT_OUT.get(args.fault)
        try:
            exchange_start.write(text, args.out / "exchange_start.sv", args.netlist.name, left_out)
        except exchange_start.StartError as error:
            fail(str(error))
    if chains:
        (args.out / "chains.svh").write_text(chain_table(chains))
        (args.out / "pairs.svh").write_text(pair_table(chains))
        (args.out / "sinks.svh").write_text(sink_table(chains))
        (args.out / "roots.svh").write_text(root_table(text))


if __name__ == "__main__":
    main()
