#!/bin/sh
# Equivalence of the synthesized netlist with the RTL
# tools/eqcheck.sh SYNTH_DIR RTL_FILES...
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
set -e
synth_dir=$(realpath "$1")
shift
root=$(pwd)
work="$synth_dir/eqcheck"
rm -rf "$work"
mkdir -p "$work/in"

. "$root/tools/eqcheck_inputs.sh"

gatesyn ref --names flat --top organza_psl $lib_flags \
  $defines -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
cp "$synth_dir/organza_psl.v" "$work/in/net.v"
cp -r "$synth_dir/stages" "$work/in/stages"

sed -e "s#@LIBS@#${lib_list%, }#" "$root/tools/eqcheck.job" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
