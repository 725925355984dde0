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

lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=""
for vt in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
  done
done
macro_libs="$lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib"

defines=$(for define in ${RTL_DEFINES:-}; do echo -D $define; done)

gatesyn ref --names flat --top organza_psl $(for lib in $libs $macro_libs; do echo --lib $lib; done) \
  $defines -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
cp "$synth_dir/organza_psl.v" "$work/in/net.v"
cp -r "$synth_dir/stages" "$work/in/stages"

lib_list=$(for lib in $libs $macro_libs; do printf "'%s', " "$lib"; done)
sed -e "s#@LIBS@#${lib_list%, }#" "$root/tools/eqcheck.job" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
