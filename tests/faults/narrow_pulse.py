#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# narrow_pulse.py
# Deliberate test bug: runt pulses from the core switch
# ----------------------------------------------------------------------------

# Usage: narrow_pulse.py NETLIST SDF...
# The functional leg of the core switch's output gate is made to rise 560 ps
# later than it falls, in every SDF given, so that each functional pulse
# leaves the switch about 30 ps wide at either corner.

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "netlist"))
import prepare  # noqa: E402

SKEW = 560.0

if len(sys.argv) < 3:
    sys.exit("usage: narrow_pulse.py NETLIST SDF...")
text = Path(sys.argv[1]).read_text()

# The gate that reads the clock gate's GCLK, and the pin that it reads it on
gated = prepare.pin_net(text, f"{prepare.SWITCHES['core']}.u_functional_gate.u_icg", "GCLK")
readers = [reader for reader in prepare.net_readers(text, gated) if reader[1] != "GCLK"]
if len(readers) != 1:
    sys.exit(f"narrow_pulse: {gated} has {len(readers)} readers")
gate, pin = readers[0]

path = re.compile(rf"^(\s*(?:\(COND .*?)?\(IOPATH {pin} Y )\(([-\d.]*):([-\d.]*):([-\d.]*)\) \(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def later(match):
    falls = [value for value in match.group(5, 6, 7)]
    rises = [f"{float(value) + SKEW:.2f}" if value else "" for value in falls]
    return f"{match.group(1)}({':'.join(rises)}) ({':'.join(falls)})"


for name in sys.argv[2:]:
    sdf = Path(name)
    lines = sdf.read_text().split("\n")
    changed = 0
    inside = False
    for number, line in enumerate(lines):
        if "(INSTANCE" in line:
            inside = re.sub(r"\\(.)", r"\1", line.split("INSTANCE", 1)[1]).strip(" )") == gate
        elif inside and "IOPATH" in line:
            lines[number], count = path.subn(later, line)
            changed += count
    if changed == 0:
        sys.exit(f"narrow_pulse: no path from {pin} of {gate} in {sdf}")
    sdf.write_text("\n".join(lines))
    print(f"narrow_pulse: {changed} paths of {gate} from {pin} rise {SKEW:.0f} ps late in {sdf}")
