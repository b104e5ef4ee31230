# BACK END TOOL OPTIONS
# The tree builder spends skew on timing unless a limit bounds it; the sink slew keeps the typical corner's
# clock pins under 60 ps. Clock cells are LVT buffers.
CTS_TOOL_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_sink_slew 75 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L

BACKEND_TOOL_SETTINGS = 'CTS_ARGS=$(CTS_TOOL_ARGS)'

# Report and ECO sessions: one thread each for the six timing sessions that run side by side
BACKEND_REPORT_RUN = $(LAYPNR) -threads 1 -exit -no_init
BACKEND_ECO_RUN    = $(LAYPNR) -threads $(TOOL_THREADS) -exit -no_init

# SIGN-OFF
SIGNOFF        ?= signoff
SIGNOFF_LAYOUT     = slack,electrical,clocks,routing
SIGNOFF_LAYOUT_OUT ?= build/signoff_layout
