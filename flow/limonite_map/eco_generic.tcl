# Limonite-MAP generic netlists and their comparison for the functional ECO
yosys -import
source flow/limonite_map/config.tcl
source flow/lib/libraries.tcl
set work $::env(ECO_WORK)

# Elaborate an RTL and map it to generic gates as synthesis does, ahead of technology mapping
proc generic {files json} {
  global design base_vt
  design -reset
  read_liberty -lib -overwrite {*}[liberty_files SS $base_vt] {*}[macro_liberty_files]
  read_slang --top $design --threads $::env(YOSYS_THREADS) --ignore-assertions --no-implicit-memories {*}$files
  hierarchy -check -top $design
  synth -top $design -run :fine -noabc -booth -extra-map +/choices/kogge-stone.v
  synth -top $design -run fine:check -noabc -booth -extra-map +/choices/kogge-stone.v
  splitnets
  yosys rename -wire {t:$_*DFF*}
  opt_clean -purge
  write_json $json
}

generic $::env(RELEASED_RTL_FILES) $work/released_generic.json
design -save released
generic $::env(PATCHED_RTL_FILES) $work/patched_generic.json

# Prove every net of the same name equal in both, each from the nets of the same name that feed it. The
# nets left unproven are where the patch changes a function.
yosys rename $design gate
design -copy-from released -as gold $design
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o $work/unproven.txt equiv_status
