#!/usr/bin/env python3
"""Take the broadcast copies out of a netlist and give their loads back to the registers: fold_copies.py < in.v > out.v"""

import re
import sys

text = sys.stdin.read()
copy_pattern = re.compile(
    r"^ *\w+ +(\\u_interp_ctrl\.s5_broadcast\[\d+\]\$_DFF_P__copy) +\((.*?)\);\n", re.M | re.S)
register_qn = {}
for match in re.finditer(r"^ *\w+ +(\\u_interp_ctrl\.s5_broadcast\[\d+\]\$_DFF_P_) +\((.*?)\);", text, re.M | re.S):
    register_qn[match.group(1)] = re.search(r"\.QN\(([^()]*?)\s*\)", match.group(2)).group(1)

renames = {}
for match in copy_pattern.finditer(text):
    copy_net = re.search(r"\.QN\(([^()]*?)\s*\)", match.group(2)).group(1)
    renames[copy_net] = register_qn[match.group(1)[:-len("_copy")]]
text, removed = copy_pattern.subn("", text)
if not removed or removed != len(renames):
    sys.exit("no broadcast copies found")

def rename(match):
    return "(" + renames[match.group(1)] + ")"

pattern = re.compile(r"\((" + "|".join(re.escape(net) for net in renames) + r")\s*\)")
text = pattern.sub(rename, text)
text = re.sub(r"^ *wire +(" + "|".join(re.escape(net) for net in renames) + r") *;\n", "", text, flags=re.M)
sys.stderr.write(f"{removed} copies folded\n")
sys.stdout.write(text)
