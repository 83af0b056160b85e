#!/bin/bash
# usage: equivalence.sh NETLIST STAGES FOLDER LIBERTY... -- RTL...
set -euo pipefail
netlist=$1
stages=$2
folder=$3
shift 3
libraries=()
while [ "$1" != "--" ]; do
  libraries+=("$1")
  shift
done
shift

# The checker refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real build folder with its inputs one level below.
folder=$(realpath -m "$folder")
tools=$(realpath "$(dirname "$0")")
rm -rf "$folder"
mkdir -p "$folder/in"

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so both sides drop them.
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
# A level's defines come in FLOW_DEFINES, as NAME=VALUE words.
define_options=()
for define in ${FLOW_DEFINES:-}; do
  define_options+=(-D "$define")
done
gatesyn ref --top flagfish_amo "${lib_options[@]}" "${define_options[@]}" --remove-port scan_out \
  -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" "$@"

# NETLIST
python3 "$tools/remove_ports.py" scan_out "$netlist" "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"

# JOB
list=$(printf "'%s', " "${libraries[@]}")
sed "s|LIBERTY|[${list%, }]|" "$tools/equivalence.yaml" > "$folder/job.yaml"
cd "$folder"
eqcheck --config job.yaml
