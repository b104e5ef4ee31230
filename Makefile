# Wallaby-TLB build entry points

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_MODELS  := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
RTL_FILES    := rtl/wallaby_tlb_pkg.sv $(filter-out rtl/wallaby_tlb_pkg.sv,$(wildcard rtl/*.sv))
MACRO_MODELS := tb/fakeram_path_pkg.sv tb/fakeram_256x128.sv tb/fakeram_32x46.sv

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module wallaby_tlb \
	  scripts/lint.vlt $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk
include formal/formal.mk
include scripts/checks.mk
include tools/backend.mk
include flow/backend.mk
include scripts/views.mk

# SIGN-OFF
# Everything from a clean checkout: synthesis to GDS, the ECO round, a whole sign-off run and the own checks.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) final
	$(MAKE) eco
	status=0; signoff run signoff/wallaby_tlb.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks OWN_STAGE=final || status=1; exit $$status

# RELEASE
# The whole sign-off run under the release bars on a clean checkout of the release commit, then the hand-off views
# of the same layout, whatever the verdict. The release run compares its figures with runs/signoff.csv, which an
# earlier run on the same sources wrote. The own checks of make signoff include the BIST and shift simulations of the
# final netlist.
.PHONY: release
release:
	status=0; $(MAKE) signoff SIGNOFF_ARGS=--release || status=1; \
	$(MAKE) views || status=1; exit $$status

# The README's picture, made from the routed layout's
.PHONY: picture-readme
picture-readme: routed-picture
	convert $(BACKEND_DIR)/routed.png -resize 640x -colors 96 PNG8:doc/layout.png
