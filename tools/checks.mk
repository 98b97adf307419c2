# the project's own checks beside the sign-off command, included by the Makefile

CHECKS := build/checks
comma := ,
space := $(subst ,, )
CHECK_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CHECK_THREADS := 4

# four-state simulation of the top from reset, then the same from drawn start states
XPROP_DIR := $(CHECKS)/xprop
XPROP_RTL = $(wildcard rtl/lib/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/top/*.sv) $(wildcard models/*.sv)
XPROP_CELLS = $(CHECK_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(CHECK_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(CHECK_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_STARTS := 1 2 3
XPROP_CYCLES := 600
SIM_THREADS = --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
xprop_sim = $(SIM_EXE) sim $(XPROP_RTL) tests/xprop/zcull_xprop_tb.sv $(addprefix -v ,$(XPROP_CELLS)) \
  --top zcull_xprop_tb --seed 1 $(SIM_THREADS) +cycles=$(XPROP_CYCLES) +trace=$(XPROP_DIR)/$(1).trace $(2) \
  > $(XPROP_DIR)/$(1).log 2>&1

.PHONY: xprop
xprop:
	@rm -rf $(XPROP_DIR)
	@mkdir -p $(XPROP_DIR)
	@status=0; \
	$(call xprop_sim,four_state) || status=1; \
	grep -q '^XPROP PASS' $(XPROP_DIR)/four_state.log || status=1; \
	grep -E '^(error|unknown|rast_ready|XPROP)' $(XPROP_DIR)/four_state.log | sed 's/^/four_state: /' || \
	  tail -n 20 $(XPROP_DIR)/four_state.log; \
	for start in $(XPROP_STARTS); do \
	  $(call xprop_sim,random_$$start,--two-state=random:$$start --two-state-module zcull) || status=1; \
	  grep -q '^XPROP PASS' $(XPROP_DIR)/random_$$start.log || status=1; \
	  grep -E '^(error|XPROP)' $(XPROP_DIR)/random_$$start.log | sed "s/^/random_$$start: /" || \
	    tail -n 20 $(XPROP_DIR)/random_$$start.log; \
	done; \
	python3 scripts/xprop_compare.py $(XPROP_DIR)/four_state.trace \
	  $(foreach start,$(XPROP_STARTS),$(XPROP_DIR)/random_$(start).trace) || status=1; \
	if [ $$status -ne 0 ]; then echo "xprop: FAIL (logs in $(XPROP_DIR))"; exit 1; fi; \
	echo "xprop: PASS"

# The tile's minimum rst length: a tile given one cycle of rst after running from a drawn state
# must match a tile held in rst for the top's 10 cycles, at each lane setting and start.
# tile-reset-test gives the first tile no reset, and every run must then fail.
TILE_RESET_DIR := $(CHECKS)/tile_reset
TILE_RESET_LANES := 16 4
TILE_RESET_STARTS := 1 2 3
tile_reset_sim = $(SIM_EXE) sim $(wildcard rtl/tile/*.sv) tests/tile_reset/zcull_tile_reset_tb.sv \
  --top zcull_tile_reset_tb -G L=$(1) --seed $(2) --two-state=random:$(2) --two-state-module zcull_tile \
  $(SIM_THREADS) +pulse=$(3) > $(TILE_RESET_DIR)/$(4).log 2>&1

.PHONY: tile-reset tile-reset-test
tile-reset:
	@rm -rf $(TILE_RESET_DIR)
	@mkdir -p $(TILE_RESET_DIR)
	@status=0; \
	for lanes in $(TILE_RESET_LANES); do for start in $(TILE_RESET_STARTS); do \
	  run=L$${lanes}_start$${start}; \
	  $(call tile_reset_sim,$$lanes,$$start,1,$$run) || status=1; \
	  grep -q '^TILE RESET PASS' $(TILE_RESET_DIR)/$$run.log || status=1; \
	  grep -E '^(tile reset:|error|TILE RESET)' $(TILE_RESET_DIR)/$$run.log | sed "s/^/$$run: /" || \
	    tail -n 20 $(TILE_RESET_DIR)/$$run.log; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "tile-reset: FAIL (logs in $(TILE_RESET_DIR))"; exit 1; fi; \
	echo "tile-reset: PASS"

tile-reset-test:
	@rm -rf $(TILE_RESET_DIR)
	@mkdir -p $(TILE_RESET_DIR)
	@status=0; \
	for lanes in $(TILE_RESET_LANES); do for start in $(TILE_RESET_STARTS); do \
	  run=L$${lanes}_start$${start}_no_reset; \
	  $(call tile_reset_sim,$$lanes,$$start,0,$$run); \
	  if grep -q '^TILE RESET FAIL' $(TILE_RESET_DIR)/$$run.log; then \
	    echo "$$run: caught"; \
	  else \
	    echo "$$run: NOT caught"; status=1; \
	  fi; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "tile-reset-test: FAIL (logs in $(TILE_RESET_DIR))"; exit 1; fi; \
	echo "tile-reset-test: PASS"

# the last netlist of a level: the final one, else one written from the last stage's DEF
NETLIST_STAGES := route cts place scan floorplan
netlist_stage = $(firstword $(foreach stage,$(NETLIST_STAGES),$(if $(wildcard build/$(BLOCK)/$(stage)/$(BLOCK).def),$(stage))))
LAST_NETLIST = $(or $(wildcard build/$(BLOCK)/final/$(BLOCK).v), \
  $(if $(netlist_stage),$(CHECKS)/netlist/$(BLOCK)/$(netlist_stage).v))

$(CHECKS)/netlist/$(BLOCK)/%.v: build/$(BLOCK)/%/$(BLOCK).def scripts/equiv_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@ openroad -no_splash -exit scripts/equiv_netlist.tcl > $(@D)/$*.log 2>&1 || \
	  { tail -n 20 $(@D)/$*.log; rm -f $@; exit 1; }

# equivalence of the last netlist with the RTL, scan held off
EQUIV_DIR = $(CHECKS)/equiv/$(BLOCK)
EQUIV_BUDGET_S := 600
zcull_tile_EQUIV_CLOCKS := clk
zcull_EQUIV_CLOCKS := clk tck
zcull_tile_SCAN_OUTPUTS := scan_out
zcull_SCAN_OUTPUTS := scan_out
zcull_SCAN_BOX_PINS := zcull_tile.scan_in
EQUIV_NETLIST = $(LAST_NETLIST)

# Synthesis runs again as the flow runs it, with its inner stages written as hints. The
# same inputs give the same netlist, so the hints fit the flow's own.
$(EQUIV_DIR)/stages/ladder.txt: build/$(BLOCK)/synth/inputs.sha
	@rm -rf $(EQUIV_DIR)/stages $(EQUIV_DIR)/synth
	@mkdir -p $(EQUIV_DIR)/synth
	SYNTH_TOP=$(BLOCK) SYNTH_OUT=$(EQUIV_DIR)/synth/$(BLOCK).v SYNTH_REPORTS=$(EQUIV_DIR)/synth \
	SYNTH_FILES="$(RTL)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$($(BLOCK)_BLACKBOXES)" SYNTH_DONT_TOUCH="$($(BLOCK)_DONT_TOUCH)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(CHECK_THREADS) \
	$(SYNTH_EXE) -e 'rename synthesize synthesize_flow' \
	  'proc synthesize {args} {synthesize_flow {*}$$args -stages $(abspath $(EQUIV_DIR))/stages}' \
	  'source tools/synth.tcl' > $(EQUIV_DIR)/synth/synth.log 2>&1 || \
	  { tail -n 20 $(EQUIV_DIR)/synth/synth.log; exit 1; }
	@if cmp -s $(EQUIV_DIR)/synth/$(BLOCK).v build/$(BLOCK)/synth/$(BLOCK).v; then \
	  echo "equiv: synthesis gave the flow's netlist again"; \
	else \
	  echo "equiv: synthesis gave a netlist other than the flow's, so the hints may fit it less"; \
	fi
	@test -f $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/stages/ladder.txt $(EQUIV_NETLIST) scripts/equiv_strip_ports.py
	@test -n "$(EQUIV_NETLIST)" || { echo "equiv: FAIL, $(BLOCK) has no netlist after synthesis"; exit 1; }
	@rm -rf $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	@mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	$(SYNTH_EXE) ref --top $(BLOCK) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  $(addprefix --blackbox ,$($(BLOCK)_BLACKBOXES)) $(addprefix --remove-port ,$($(BLOCK)_SCAN_OUTPUTS)) \
	  --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ref.v $(RTL) > $(EQUIV_DIR)/ref/ref.log 2>&1 || \
	  { tail -n 20 $(EQUIV_DIR)/ref/ref.log; exit 1; }
	python3 scripts/equiv_strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/net/net.v --top $(BLOCK) \
	  $(addprefix --port ,$($(BLOCK)_SCAN_OUTPUTS)) --golden $(EQUIV_DIR)/ref/ref.v \
	  $(addprefix --box-pin ,$($(BLOCK)_SCAN_BOX_PINS))
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(BLOCK)'"; \
	  echo "verilog_design2_top: '$(BLOCK)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$($(BLOCK)_EQUIV_CLOCKS),'$(clock)'))]"; \
	  $(if $(word 2,$($(BLOCK)_EQUIV_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_DIR)/job.yaml
# the tool refuses a path through a link, and build/ is one
	status=0; \
	cd "$$(realpath $(EQUIV_DIR))"; \
	$(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -n 20 run.log; \
	if [ $$status -ne 0 ]; then echo "equiv: FAIL, exit $$status (logs in $(EQUIV_DIR))"; exit 1; fi; \
	echo "equiv: PASS"

# scan shift simulation of a level's routed netlist, with the kit's cell models
SCAN_DIR = $(CHECKS)/scan_sim/$(BLOCK)
SCAN_NETLIST = build/$(BLOCK)/final/$(BLOCK).v
SCAN_CHAINS = build/$(BLOCK)/place/reports/chains.rpt
SCAN_CELLS = $(wildcard $(CHECK_CELL_DIR)/asap7sc7p5t_*.v) $(CHECK_CELL_DIR)/empty.v
zcull_SCAN_PARTS = build/zcull_tile/final/zcull_tile.v
zcull_SCAN_MODELS = models/fakeregfile_64x64.sv

.PHONY: scan-sim
scan-sim:
	@for file in $(SCAN_NETLIST) $($(BLOCK)_SCAN_PARTS) $(SCAN_CHAINS); do \
	  test -f $$file || { echo "scan-sim: FAIL, $$file is missing"; exit 1; }; \
	done
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
# cells of every threshold voltage take the regular cells' models, whose logic is the same
	@for netlist in $(SCAN_NETLIST) $($(BLOCK)_SCAN_PARTS); do \
	  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $$netlist > $(SCAN_DIR)/$$(basename $$netlist); \
	done
	@echo "scan-sim: $(SCAN_NETLIST), chains of $(SCAN_CHAINS)"
	@status=0; \
	$(SIM_EXE) sim $(addprefix $(SCAN_DIR)/,$(notdir $(SCAN_NETLIST) $($(BLOCK)_SCAN_PARTS))) \
	  $($(BLOCK)_SCAN_MODELS) tests/scan/scan_chain_check.sv tests/scan/$(BLOCK)_scan_tb.sv \
	  $(addprefix -v ,$(SCAN_CELLS)) -nospecify --top $(BLOCK)_scan_tb --seed 1 $(SIM_THREADS) \
	  +chains=$(SCAN_CHAINS) > $(SCAN_DIR)/sim.log 2>&1 || status=1; \
	grep -E '^(test_mode|shifting|chain|error|ERROR|SCAN)' $(SCAN_DIR)/sim.log || tail -n 20 $(SCAN_DIR)/sim.log; \
	grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log || status=1; \
	if [ $$status -ne 0 ]; then echo "scan-sim: FAIL (log in $(SCAN_DIR))"; exit 1; fi; \
	echo "scan-sim: PASS"

# BIST of the routed top, started through the TAP and read through the TAP and AXI4-Lite, with
# the kit's cell models. BIST_ARGS=+fault=13 sticks a bit of u_rec_3_1, and the run must then
# fail with that macro's fail bit alone.
BIST_DIR = $(CHECKS)/bist_sim
BIST_NETLIST = build/zcull/final/zcull.v
BIST_TILE_NETLIST = build/zcull_tile/final/zcull_tile.v
BIST_ARGS =

.PHONY: bist-sim
bist-sim:
	@for file in $(BIST_NETLIST) $(BIST_TILE_NETLIST); do \
	  test -f $$file || { echo "bist-sim: FAIL, $$file is missing"; exit 1; }; \
	done
	@rm -rf $(BIST_DIR)
	@mkdir -p $(BIST_DIR)
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(BIST_NETLIST) > $(BIST_DIR)/zcull.v
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(BIST_TILE_NETLIST) > $(BIST_DIR)/zcull_tile.v
	@echo "bist-sim: $(BIST_NETLIST) with $(BIST_TILE_NETLIST) $(BIST_ARGS)"
	@status=0; \
	$(SIM_EXE) sim $(BIST_DIR)/zcull.v $(BIST_DIR)/zcull_tile.v models/fakeregfile_64x64.sv \
	  tests/bist/zcull_bist_tb.sv $(addprefix -v ,$(SCAN_CELLS)) -nospecify --top zcull_bist_tb \
	  --seed 1 $(SIM_THREADS) $(BIST_ARGS) > $(BIST_DIR)/sim.log 2>&1 || status=1; \
	grep -E '^(tap|axi|fault|expecting|error|ERROR|FATAL|BIST)' $(BIST_DIR)/sim.log || tail -n 20 $(BIST_DIR)/sim.log; \
	grep -q '^BIST PASS' $(BIST_DIR)/sim.log || status=1; \
	if [ $$status -ne 0 ]; then echo "bist-sim: FAIL (log in $(BIST_DIR))"; exit 1; fi; \
	echo "bist-sim: PASS"

# BIST_FAIL's map: each macro in turn gets one stuck bit (its word, bit and value vary with the
# macro), and each run must end with that macro's fail bit alone, through the TAP and over
# AXI4-Lite, and no error. BIST_FAULT_ARGS is added to every run (a wrong +expect_fail there must
# fail the target).
BIST_FAULT_DIR = $(CHECKS)/bist_faults
BIST_FAULT_MACROS = $(shell seq 0 31)
BIST_FAULT_ARGS =

.PHONY: bist-faults
bist-faults:
	@for file in $(BIST_NETLIST) $(BIST_TILE_NETLIST); do \
	  test -f $$file || { echo "bist-faults: FAIL, $$file is missing"; exit 1; }; \
	done
	@rm -rf $(BIST_FAULT_DIR)
	@mkdir -p $(BIST_FAULT_DIR)
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(BIST_NETLIST) > $(BIST_FAULT_DIR)/zcull.v
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(BIST_TILE_NETLIST) > $(BIST_FAULT_DIR)/zcull_tile.v
	@echo "bist-faults: $(BIST_NETLIST) with $(BIST_TILE_NETLIST), macros $(firstword $(BIST_FAULT_MACROS)) to $(lastword $(BIST_FAULT_MACROS))"
	@failed=0; runs=0; \
	for macro in $(BIST_FAULT_MACROS); do \
	  fault=$$macro:$$(( (7 * macro + 3) % 64 )):$$(( (13 * macro + 5) % 64 )):$$(( macro % 2 )); \
	  log=$(BIST_FAULT_DIR)/macro_$$macro.log; runs=$$((runs + 1)); \
	  $(SIM_EXE) sim $(BIST_FAULT_DIR)/zcull.v $(BIST_FAULT_DIR)/zcull_tile.v models/fakeregfile_64x64.sv \
	    tests/bist/zcull_bist_tb.sv $(addprefix -v ,$(SCAN_CELLS)) -nospecify --top zcull_bist_tb \
	    --seed 1 $(SIM_THREADS) +fault=$$fault $(BIST_FAULT_ARGS) > $$log 2>&1 && ended=0 || ended=$$?; \
	  name=u_rec_$$((macro / 4))_$$((macro % 4)); \
	  if [ $$ended -ne 0 ] || grep -qE '^(error|ERROR|FATAL|BIST PASS)' $$log \
	     || [ "$$(grep -c '^BIST FAIL' $$log)" != 1 ] \
	     || ! grep -q "^BIST FAIL: $$name failed March C-, as injected$$" $$log; then \
	    failed=$$((failed + 1)); \
	    echo "bist-faults: FAIL +fault=$$fault ($$name), exit status $$ended, log $$log:"; \
	    grep -E '^(fault|tap: BIST_STATUS|axi: BIST_STATUS|error|ERROR|FATAL|BIST)' $$log || tail -n 20 $$log; \
	  else \
	    echo "bist-faults: $$name +fault=$$fault: $$(grep '^axi: BIST_STATUS' $$log)"; \
	  fi; \
	done; \
	if [ $$runs -eq 0 ] || [ $$failed -ne 0 ]; then echo "bist-faults: FAIL, $$failed of $$runs runs"; exit 1; fi; \
	echo "bist-faults: PASS, $$runs runs"

# mutants that the sign-off's analysis leaves undecided, proved equal to the RTL after reset;
# each list also holds a visible mutant that must be shown different
.PHONY: mutant-proof
mutant-proof:
	bash tools/mutant_proof.sh tests/mutants/cases.txt $(CHECKS)/mutant_proof "$(SLOW_LIBS)" $(CHECK_THREADS)

# The same paths timed by OpenSTA and by the router's timer: the top's hold at one port as the
# views check times it, and the top with its tiles as netlists under the hand-off constraints.
# A probe for the record "Two timers compared"; it reads the outputs of flat-timing and handoff-sdc.
TIMER_PROBE_ARGS ?=
.PHONY: timer-probe
timer-probe: $(SRAM_LIB)
	SLOW_MACRO_LIBS="$(strip $(zcull_MACRO_LIBS))" python3 scripts/timer_probe.py \
	  --timer opensta=sta --timer router=$(PNR_EXE) --jobs 3 --threads 4 $(TIMER_PROBE_ARGS)
