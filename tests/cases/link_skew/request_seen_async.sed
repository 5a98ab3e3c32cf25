# =============================================================================
# request_seen_async.sed       Link reset straight to the request_seen flop
# =============================================================================

# Sorted by Q, request_seen follows core_ready, so it clears first only in
# the reversed order.
/\.Q(\\u_host\.u_target\.request_seen )/{
  n
  s/\.RESET_B([^)]*)/.RESET_B(\\u_host.core_link_rst_n )/
}
