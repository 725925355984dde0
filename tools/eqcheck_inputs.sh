# Libraries and defines of the equivalence reference, sourced by eqcheck.sh
# and eqcheck_placed.sh
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=""
for vt in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
  done
done
macro_libs="$lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib"
lib_flags=$(for lib in $libs $macro_libs; do echo --lib $lib; done)
lib_list=$(for lib in $libs $macro_libs; do printf "'%s', " "$lib"; done)
defines=$(for define in ${RTL_DEFINES:-}; do echo -D $define; done)
