# patch ports and the base layout's objects that they join

set patch_prefix u_order.
set clock_like {u_order.completion_valid$_SDFF_PP0_}

bind_clock clk
bind_tree rst_n_sync u_rst.u_select_or Y

bind_register completion_valid_n {u_order.completion_valid$_SDFF_PP0_}
bind_register completion_error_n {u_order.completion_error$_SDFFE_PP0P_}
for { set bit 0 } { $bit < 2 } { incr bit } {
  bind_register completion_op_n\[$bit\] "u_order.completion_op\[$bit\]\$_SDFFE_PP0P_"
}
for { set bit 0 } { $bit < 4 } { incr bit } {
  bind_register completion_tag_n\[$bit\] "u_order.completion_tag\[$bit\]\$_SDFFE_PP0P_"
}

# entry_addr holds address bits [39:2] as register bits 37 to 0
for { set tag 0 } { $tag < 16 } { incr tag } {
  bind_register entry_ring_n\[$tag\] "u_order.entry_ring\[$tag\]\$_SDFFE_PP0P_"
  for { set bit 0 } { $bit < 23 } { incr bit } {
    bind_register entry_page_n\[[expr { 23 * $tag + $bit }]\] \
      "u_order.entry_addr\[$tag\]\[[expr { $bit + 9 }]\]\$_SDFFE_PP0P_"
  }
}

for { set bit 0 } { $bit < 2 } { incr bit } {
  bind_register config_kind_n\[$bit\] "u_ingress.config_kind\[$bit\]\$_DFFE_PP_"
}
for { set bit 0 } { $bit < 4 } { incr bit } {
  bind_register config_op_n\[$bit\] "u_ingress.config_op\[$bit\]\$_DFFE_PP_"
}
for { set bit 0 } { $bit < 16 } { incr bit } {
  bind_register config_address_n\[$bit\] "u_ingress.config_address\[$bit\]\$_DFFE_PP_"
}

# reply bits 32 to 63 of the reply FIFO's write data pass through the patch
for { set bit 0 } { $bit < 32 } { incr bit } {
  bind_splice reply_high\[$bit\] reply_high_new\[$bit\] "u_config.reply_fifo\[0\]\[[expr { $bit + 32 }]\]\$_DFFE_PP_" D
}
