#!/bin/sh
# Unbounded sequential equivalence of the two gate netlists in FOLDER/in, by k-step induction
# tests/mutants/sequential_proof.sh FOLDER TOP
set -e
folder=$1
top=$2
here=$(dirname "$0")

# One clock, every register starting at zero (the banks are cleared after reset)
for design in original mutant; do
    python3 "$here/gated_registers.py" "$folder/in/$design.gates.v" "$folder/$design.clocked.v"
    yosys -q -l "$folder/$design.aiger.log" -p "read_verilog -icells $folder/$design.clocked.v; \
        hierarchy -top $top; flatten; setundef -zero; setundef -init -zero; techmap; aigmap; opt_clean; \
        write_aiger -zinit -map $folder/$design.map $folder/$design.aig"
done
for design in original mutant; do
    grep '^input\|^output' "$folder/$design.map" > "$folder/$design.ports"
done
cmp -s "$folder/original.ports" "$folder/mutant.ports" || { echo "$top: the ports differ"; exit 1; }

# Only "Networks are equivalent" passes; a difference, UNDECIDED or a time-out fails
set +e
yosys-abc -c "dsec -v -F 12 -T 3000 $folder/original.aig $folder/mutant.aig" > "$folder/dsec.log" 2>&1
set -e
tail -4 "$folder/dsec.log"
grep -q '^Networks are equivalent' "$folder/dsec.log"
