#!/bin/bash
# deliberate test bug: one broadcast copy of the final netlist loads a cycle after its register, so a lane
# reads it before its first load after reset
set -e
python3 scripts/plant_copy_fault.py late < build/pnr/6_final.v > build/pnr/6_final.planted.v
mv build/pnr/6_final.planted.v build/pnr/6_final.v
