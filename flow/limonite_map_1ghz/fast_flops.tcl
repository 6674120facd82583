# Fast flavour on the flops and clock gates of the critical paths

# The flops and clock gates are kept from repair's sizing (dont_use SDF*, ICG*), so repair's flavour swap
# reaches only the gates between them. Give each flop and clock gate on the worst path to an endpoint with
# less than fast_sequential_slack_ps of setup slack at SS its fast twin here, before the clock tree is built.
set sequential {}
foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $fast_sequential_slack_ps] {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[regexp "^((SDFH|ICG)\[^_\]*_ASAP7_75t)_$base_vt\$" [[$inst getMaster] getName] -> stem]} {
      dict set sequential $inst $stem
    }
  }
}
set swapped 0
dict for {inst stem} $sequential {
  $inst swapMaster [[ord::get_db] findMaster ${stem}_$fast_vt]
  incr swapped
}
set message "fast flops: $swapped flops and clock gates on paths under $fast_sequential_slack_ps ps take the ${fast_vt}VT twin"
puts $message
