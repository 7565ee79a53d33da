# STAT_STALLS ECO on the 1.0 top

set eco_start build/dm_top/6_final.odb
set eco_edits $build_dir/eco_edits.tcl
set eco_prefix stat_stalls_eco

# Twelve threads, as the 1.0 stages have, with room for a sign-off run of
# three jobs beside the ECO
set eco_threads 12
set_thread_count $eco_threads

# Peers: the existing cell beside which each new register or clock gate is
# placed, and whose clock net and scan enable it takes. The stall event
# register sits with the skid buffer's block-done register at the east edge,
# and the fifth counter with the fourth in the west.
set eco_peers {
  count_stall_reg {count_stall_reg count_block_reg}
  u_regs.u_counters.counter[4].* {counter[4] counter[3]}
}

# The new counter's clock gate gets the leaves of the fourth counter's gate
set eco_clock_peer u_regs.u_counters.counter[3].u_gate.u_icg
set eco_clock_gate u_regs.u_counters.counter[4].u_gate.u_icg

# The 33 new flops go to chains 0 to 7, four or five each
set eco_chains {0 7}
