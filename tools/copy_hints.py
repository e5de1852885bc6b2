#!/usr/bin/env python3
"""eqcheck hints that tie each broadcast copy to its register: copy_hints.py < 3_broadcast.v > copies.lec"""

import re
import sys

VALID = "u_interp_ctrl.s5_valid$_DFF_P_"

netlist = sys.stdin.read()
bits = sorted({int(bit) for bit in re.findall(r"\\u_interp_ctrl\.s5_broadcast\[(\d+)\]\$_DFF_P__copy ", netlist)})
if not bits:
    sys.exit("no broadcast copies in the netlist")

# A register that a hint names is no longer paired by its name, so each one is mapped to its namesake.
lines = [
    f"word valid = B:@q:{VALID}",
    f"word valid_golden = A:@q:{VALID}",
    "map valid_golden = valid",
]
for bit in bits:
    register = f"u_interp_ctrl.s5_broadcast[{{{bit}:{bit}}}]$_DFF_P_"
    lines += [
        f"word register_{bit} = B:@q:{register}",
        f"word register_{bit}_golden = A:@q:{register}",
        f"map register_{bit}_golden = register_{bit}",
        f"word copy_{bit} = B:@q:{register}_copy",
        f"inv (register_{bit} == copy_{bit}) | ~valid",
    ]
print("\n".join(lines))
