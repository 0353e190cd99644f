OWN_DIR   := build/own
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad

.PHONY: xcheck xcheck-fail scan-prepare scan-sim scan-sim-fail drc-own drc-own-fail

# X CHECK
# Icarus cannot elaborate the ordering queue, so the RTL is elaborated by
# slang in Yosys and written back as plain Verilog with its hierarchy. No
# pass that sets initial or undefined values runs, and the written netlist
# must hold no init attribute. The kit cells and macros stay black boxes and
# are simulated from their own models.
XCHECK_RTL        := rtl/agent_pkg.sv $(filter-out rtl/agent_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_MACROS     := $(sort $(wildcard macros/*.sv))
XCHECK_BLACKBOXES := fakeram7_128x64 fakeram7_256x32 fakeram_256x128 fakeregfile_64x64
XCHECK_LIBERTY    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
XCHECK_KIT        := $(OWN_DIR)/kit/kit_seq_models.v
XCHECK_DIR        := $(OWN_DIR)/xcheck
XCHECK_FAIL_DIR   := $(OWN_DIR)/xcheck_fail

$(XCHECK_KIT): tb/kit_models.sh
	FLOW_HOME=$(FLOW_HOME) bash tb/kit_models.sh $(@D)

# $(1) RTL files, $(2) output folder
define xcheck_run
	mkdir -p $(2)
	yosys -q -l $(2)/yosys.log -p "read_liberty -lib $(XCHECK_LIBERTY); \
	  read_slang --threads 4 --top quad_agent --keep-hierarchy --compat=vcs --ignore-assertions \
	  $(1) $(XCHECK_MACROS) $(addprefix --blackboxed-module ,$(XCHECK_BLACKBOXES)); \
	  hierarchy -check -top quad_agent; select -assert-none a:init; \
	  write_verilog -noattr $(2)/quad_agent_rtl.v"
	iverilog -g2012 -o $(2)/xcheck.vvp -s xcheck_tb tb/xcheck_tb.sv $(2)/quad_agent_rtl.v $(XCHECK_MACROS) \
	  $(XCHECK_KIT) 2> $(2)/iverilog.log
	vvp -n $(2)/xcheck.vvp > $(2)/xcheck.log 2>&1; echo $$? > $(2)/status
	@grep "^XCHECK" $(2)/xcheck.log
endef

xcheck: $(XCHECK_KIT)
	$(call xcheck_run,$(XCHECK_RTL),$(XCHECK_DIR))
	@test "$$(cat $(XCHECK_DIR)/status)" = 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# The copy loses the mgmt reset of reg_ack, which then holds X, and the
# bench must name that output.
xcheck-fail: $(XCHECK_KIT)
	rm -rf $(XCHECK_FAIL_DIR)/rtl
	mkdir -p $(XCHECK_FAIL_DIR)/rtl
	cp $(XCHECK_RTL) $(XCHECK_FAIL_DIR)/rtl/
	sed -i '/if (mgmt_rst) begin/,/end else begin/{/reg_ack/d}' $(XCHECK_FAIL_DIR)/rtl/register_bridge.sv
	test "$$(diff rtl/register_bridge.sv $(XCHECK_FAIL_DIR)/rtl/register_bridge.sv | grep -c '^<')" = 1
	$(call xcheck_run,$(addprefix $(XCHECK_FAIL_DIR)/,$(XCHECK_RTL)),$(XCHECK_FAIL_DIR))
	@test "$$(cat $(XCHECK_FAIL_DIR)/status)" != 0
	@grep -q "^XCHECK FAIL reg_ack unknown" $(XCHECK_FAIL_DIR)/xcheck.log
	@echo "xcheck-fail: reg_ack without reset was reported unknown"

# SCAN SHIFT
# The chain lengths expected are the balanced split of the scan flops, as
# the stitch makes them, and the inversions come from tracing the netlist.
SCAN_DB       ?= $(firstword $(wildcard build/flow/results/6_final.odb) build/flow/results/3_place.odb)
SCAN_DIR      := $(OWN_DIR)/scan
SCAN_NETLIST  := $(SCAN_DIR)/scan_netlist.v
SCAN_FAIL_DIR := $(OWN_DIR)/scan_fail
SCAN_BROKEN   := 3

scan-prepare:
	test -f $(SCAN_DB)
	mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_NETLIST) $(OPENROAD) -no_init -no_splash -threads 4 -exit \
	  tb/scan_netlist.tcl > $(SCAN_DIR)/openroad.log 2>&1
	FLOW_HOME=$(FLOW_HOME) bash tb/scan_models.sh $(SCAN_DIR)/models > /dev/null
	python3 tb/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_DIR)/chains.args | tee $(SCAN_DIR)/chains.txt

# $(1) netlist, $(2) output folder
define scan_run
	mkdir -p $(2)
	iverilog -g2012 -o $(2)/scan.vvp -s scan_shift_tb tb/scan_shift_tb.sv $(1) $(XCHECK_MACROS) \
	  $(SCAN_DIR)/models/*.v 2> $(2)/iverilog.log
	vvp -n $(2)/scan.vvp $$(cat $(SCAN_DIR)/chains.args) > $(2)/scan.log 2>&1; echo $$? > $(2)/status
	@grep "^SCAN" $(2)/scan.log
endef

scan-sim: scan-prepare
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR))
	@test "$$(cat $(SCAN_DIR)/status)" = 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/scan.log

# The middle flop of one chain gets its SI tied low in a copy of the
# netlist, which is simulated against the expectations of the original.
scan-sim-fail: scan-prepare
	mkdir -p $(SCAN_FAIL_DIR)
	python3 tb/scan_chains.py $(SCAN_NETLIST) --break-chain $(SCAN_BROKEN) \
	  --broken $(SCAN_FAIL_DIR)/broken_netlist.v > $(SCAN_FAIL_DIR)/break.log
	tail -n 1 $(SCAN_FAIL_DIR)/break.log
	$(call scan_run,$(SCAN_FAIL_DIR)/broken_netlist.v,$(SCAN_FAIL_DIR))
	@test "$$(cat $(SCAN_FAIL_DIR)/status)" != 0
	@test "$$(grep -c '^SCAN FAIL chain' $(SCAN_FAIL_DIR)/scan.log)" = 1
	@grep -q "^SCAN FAIL chain $(SCAN_BROKEN): scan_out\[$(SCAN_BROKEN)\] follows scan_in\[$(SCAN_BROKEN)\] at no length" \
	  $(SCAN_FAIL_DIR)/scan.log
	@echo "scan-sim-fail: the broken chain $(SCAN_BROKEN) was reported"

# METAL SPACING AT EVERY EDGE LENGTH
# The deck that the sign-off command's drc check also runs (decks.own), on
# the whole of the final GDS, and its report judged: no marker may stand.
# The -fail target runs it on two small layouts written for the purpose: a
# line end and a wire 3 nm under the M3 gap must give two M3.S.1 markers,
# and the same at the gap on every metal none.
DRC_OWN_DECK   := signoff/decks/metal_spacing.drc
DRC_OWN_GDS    ?= build/flow/results/6_final.gds
DRC_OWN_DIR    := $(OWN_DIR)/metal_spacing
DRC_OWN_THREADS = 8

# $(1) GDS, $(2) report, $(3) expected markers (RULE:COUNT,...)
define drc_own_run
	klayout -b -r $(DRC_OWN_DECK) -rd input=$(abspath $(1)) -rd top_cell=quad_agent \
	  -rd report=$(abspath $(2)) -rd thr=$(DRC_OWN_THREADS) > $(basename $(2)).log 2>&1
	klayout -b -r signoff/decks/metal_spacing_report.py -rd report=$(2) -rd expect=$(3) > $(basename $(2)).txt; \
	  status=$$?; cat $(basename $(2)).txt; exit $$status
endef

.PHONY: drc-own drc-own-fail
drc-own:
	@test -f $(DRC_OWN_GDS) || { echo "drc-own: no GDS at $(DRC_OWN_GDS)"; exit 1; }
	mkdir -p $(DRC_OWN_DIR)
	$(call drc_own_run,$(DRC_OWN_GDS),$(DRC_OWN_DIR)/final.lyrdb,)

drc-own-fail:
	rm -rf $(DRC_OWN_DIR)/cases
	mkdir -p $(DRC_OWN_DIR)/cases
	klayout -b -r signoff/decks/metal_spacing_cases.py -rd folder=$(DRC_OWN_DIR)/cases
	$(call drc_own_run,$(DRC_OWN_DIR)/cases/good.gds,$(DRC_OWN_DIR)/cases/good.lyrdb,)
	$(call drc_own_run,$(DRC_OWN_DIR)/cases/bad.gds,$(DRC_OWN_DIR)/cases/bad.lyrdb,M3.S.1:2)
	@echo "drc-own-fail: the bad layout's two M3 gaps were reported, and nothing in the good one"
