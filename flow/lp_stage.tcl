# Layout stage of organza_psl_lp, run with revision 3's exception

# Every read of a mode's constraints is followed by eco/revision3.sdc in the
# same mode. The shared stage scripts then serve this level unchanged.
rename read_sdc read_mode_sdc
proc read_sdc {args} {
  read_mode_sdc {*}$args
  read_mode_sdc {*}[lrange $args 0 end-1] eco/revision3.sdc
}

source $::env(STAGE_SCRIPT)
