#!/bin/bash
# Equivalence of a placed netlist with scan against the RTL: tools/equiv.sh NETLIST FOLDER
set -euo pipefail

netlist=$1
folder=$2
tools=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder with every input one folder below.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(readlink -f "$folder")

libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done

# Reference from the RTL, and a copy of the netlist, both without scan_out,
# which the RTL ties low and the layout drives from the chains
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" --hierarchical --remove-port scan_out \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $EQUIV_RTL > "$folder/ref.log" 2>&1 \
  || { tail -20 "$folder/ref.log"; exit 1; }
python3 "$tools/strip_ports.py" "$netlist" "$folder/in/net.v" scan_out
cp -r "$EQUIV_STAGES" "$folder/in/stages"

# Under golden_x: free the netlist must agree whatever an x of the RTL
# holds, so x findings (case defaults that the RTL leaves open) make the
# proof no weaker. They are listed for the reader.
grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$folder/in/findings.txt" || true

cp "$tools/equiv.yaml" "$folder/job.yaml"
{
  printf "verilog_design1_top: '%s'\n" "$EQUIV_TOP"
  printf "verilog_design2_top: '%s'\n" "$EQUIV_TOP"
  printf "threads: %s\n" "$EQUIV_THREADS"
  printf "liberty_files: ["
  separator=""
  for lib in $EQUIV_LIBS; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  printf "]\n"
} >> "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict:' eqcheck.out || tail -20 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "Equivalence failed with exit code $status, see $folder/eqcheck.log"
  exit 1
fi
