#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spoil_netlist.py
# Deliberate test bugs planted in a built netlist
# ----------------------------------------------------------------------------

# Usage: spoil_netlist.py FAULT NETLIST [CHAINS]
# Rewrites NETLIST in place with one of the faults that the netlist benches
# know by name (prepare.py), so that a bench run on it must fail.

import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "netlist"))
import prepare  # noqa: E402

if len(sys.argv) not in (3, 4):
    sys.exit("usage: spoil_netlist.py FAULT NETLIST [CHAINS]")
fault = sys.argv[1]
netlist = Path(sys.argv[2])
chains = json.loads(Path(sys.argv[3]).read_text())["chains"] if len(sys.argv) == 4 else []

text = netlist.read_text()
spoiled = prepare.apply_fault(fault, text, chains)
if spoiled == text:
    sys.exit(f"spoil_netlist: fault {fault} left {netlist} as it was")
netlist.write_text(spoiled)
print(f"spoil_netlist: {fault} planted in {netlist}")
