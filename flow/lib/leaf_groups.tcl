# ----------------------------------------------------------------------------
# leaf_groups.tcl
# Registers whose clock leaves keep free slots
# ----------------------------------------------------------------------------

# Each leaf that clocks one of these registers drives at most six sinks and
# carries the group's name, so that a later change can add flops to it
# without a new clock buffer. Patterns match flat instance names.
set leaf_limit 6

set leaf_groups {
  config {
    u_config.staged_*
    u_config.frm_*
    u_chainer.frame_*_tol*
    u_chainer.strip_*_tol*
    u_splitter.split_tol*
    u_splitter.merge_tol*
    u_splitter.tol_square*
  }
  segment {
    u_splitter.depth*
    u_splitter.token*
    u_splitter.mode*
    u_splitter.phase*
    u_splitter.f_*
    u_splitter.g_*
    u_splitter.h_*
    u_splitter.m_*
    u_splitter.issued_*
    u_splitter.stack_*
  }
}

# Clock gates that drive a named group's registers directly count as its leaves
set gate_leaves {
  u_config.u_staged_gate.u_cell
  u_config.u_frame_gate.u_cell
}
