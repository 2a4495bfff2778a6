#!/usr/bin/env python3
import json
import sys
from pathlib import Path

path = Path(sys.argv[1])
cells = json.loads(path.read_text())
if not cells:
    raise SystemExit(f"{path}: no spare cells in the power report")
totals = {key: 0.0 for key in ("internal", "switching", "leakage", "total")}
for cell in cells:
    for key in totals:
        if key not in cell:
            raise SystemExit(f"{path}: {cell.get('name', '?')} has no {key} power")
        totals[key] += float(cell[key])
flops = sum(cell["total"] for cell in cells if "SDF" in cell["name"])
print(f"spare power ({path.stem}, typical corner): {len(cells)} cells, leakage {totals['leakage'] * 1e6:.2f} uW, "
      f"total {totals['total'] * 1e3:.3f} mW, of which the flops' clock pins and scan path {flops * 1e3:.3f} mW")
