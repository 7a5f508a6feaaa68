#!/usr/bin/env python3
# ==============================================================================
# cell_models.py
# Cell models for the traced gate simulation
# ==============================================================================

import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", re.M)
INTERNAL = re.compile(r"^(\s*)((?:wire|reg)\s+(?:\[[^\]]*\]\s*)?_\d+_\s*;)\s*$", re.M)

# Netlist instances can start with an underscore, so the trace must include
# such names. Internal nets of the cells are kept out of it by metacomments
# instead, leaving the cell pins alone in the VCD.
HIDDEN = r"\1/*verilator tracing_off*/ \2 /*verilator tracing_on*/"

# The latch holds the enable while the clock is high, so the gated clock
# rises with its source and never glitches
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  /*verilator tracing_off*/ reg _enable_; /*verilator tracing_on*/
  always @(CLK or ENA or SE)
    if (!CLK)
      _enable_ = ENA | SE;
  assign GCLK = CLK & _enable_;
endmodule
"""


def main():
    liberty_models, output = Path(sys.argv[1]), Path(sys.argv[2])
    text, hidden = INTERNAL.subn(HIDDEN, liberty_models.read_text())
    gates = set()
    for lib in sys.argv[3:]:
        gates.update(CELL.findall(Path(lib).read_text()))
    if not gates:
        sys.exit("cell_models: no clock gate cell in " + " ".join(sys.argv[3:]))
    text += "".join(CLOCK_GATE.format(name=name) for name in sorted(gates))
    output.write_text(text)
    print(f"{hidden} internal nets hidden, {len(gates)} clock gate models")


if __name__ == "__main__":
    main()
