# patch ports and the base layout's objects that they join

set patch_prefix u_sched.
set clock_like {u_sched.refill_go$_DFFE_PP_}

for { set bit 0 } { $bit < 7 } { incr bit } {
  bind_register free_count_n\[$bit\] "u_frames.free_count\[$bit\]\$_SDFF_PP[expr { $bit == 6 ? 1 : 0 }]_"
}
for { set bit 0 } { $bit < 19 } { incr bit } {
  bind_register distance_cursor_n\[$bit\] "u_sched.distance_cursor\[$bit\]\$_DFFE_PP_"
}

# the next-state value of refill_go passes through the patch
bind_splice refill_go_d refill_go_d_new {u_sched.refill_go$_DFFE_PP_} D
