# Settings of release 1.2, the 122.88 MHz grade, read after flow/settings.tcl
# when the grade's makefile (flow/grade_122m88.mk) runs a stage; everything
# not set here is the release's.

# synthesis maps for the grade's clk_core period
set clock_period_ps 8138


# clock tree: fewer and larger buffers above the leaves, so that the mean
# insertion of clk_core falls and clk_cfg and clk_dmd are balanced to it (the
# plan's east budget, review finding G1).  On release 1.0's scan database,
# in the tree builder's own estimate, sg13g2_buf_16 every 600 um above leaf
# clusters of sg13g2_buf_8 gave a clk_core mean 0.49 ns below release 1.0's
# settings at the slow corner and 0.18 ns below at the fast one, with 5%
# fewer buffers (the grade's first run record)
set cts_buffers {sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_sink_buffer sg13g2_buf_8
set cts_buffer_distance 600
