# =============================================================================
# ack_toggle_async.sed         Link reset straight to the ack_toggle flop
# =============================================================================

# The flop keeps its synchronous clear, so request_seen still clears at the
# second edge while ack_toggle clears at once. RESET_B follows Q in the
# netlist's pin order.
/\.Q(\\u_host\.ack_toggle )/{
  n
  s/\.RESET_B([^)]*)/.RESET_B(\\u_host.core_link_rst_n )/
}
