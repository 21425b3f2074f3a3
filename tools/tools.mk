# TOOL COMMANDS
SYNTH := gatesyn
PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)
# Steps of the layout stages that use the router's own commands
export PNR_HOOKS := $(CURDIR)/tools/hooks
SIM := poppy sim --threads $(THREADS) --build-threads $(THREADS)
EQUIV := eqcheck

# INPUTS
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifndef RTL_FILES
RTL_FILES := $(addprefix $(DESIGN_SRC),$(DESIGN_FILES))
endif
SDC_SHIFT := constraints/lap_shift.sdc
comma := ,
EQUIV_LIBS := $(sort $(LIBS_SLOW) $(subst _LVT_,_SLVT_,$(LIBS_SLOW)))

# SYNTHESIS
SYNTH_NETLIST := $(BUILD)/synth/lap.v
STAMP_FILES_synth := tools/synth.tcl $(RTL_FILES) $(SDC_FUNC)

$(SYNTH_NETLIST): $(call content_stamp,synth)
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) tools/synth.tcl $(BUILD)/synth $(THREADS) $(SDC_FUNC) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(BUILD)/synth/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The reference leaves scan_out out, and so does a copy of the netlist, because the chains
# are stitched after synthesis. The copy also loses the layout's taps and fill. The x and undriven findings of the reference are printed,
# because an x of the RTL must still be matched by the netlist here (golden_x free). The checker refuses paths through links and inputs in its
# working folder, so it runs in the real folder with its inputs one level below.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(BUILD)/equiv/$(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))
STAMP_FILES_reference := $(RTL_FILES)

$(BUILD)/equiv/reference/lap.v: $(call content_stamp,reference)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) ref --top lap $(addprefix --lib ,$(LIBS_SLOW)) \
		--remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 \
		|| { tail -20 $(@D)/reference.log; exit 1; }

.PHONY: equiv
equiv: $(BUILD)/equiv/reference/lap.v $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(BUILD)/equiv/reference/lap.v $(EQUIV_DIR)/in/reference.v
	cp $(BUILD)/equiv/reference/lap.v.boxes $(EQUIV_DIR)/in/reference.v.boxes
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	$(PYTHON) tools/equiv_copy.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v --top lap --port scan_out
	grep -E '^(x|undriven|full_case|parallel_case) ' $(BUILD)/equiv/reference/findings.txt || true
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'lap'"; \
	  echo "verilog_design2_top: 'lap'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(patsubst %,'%',$(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd -P $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 \
		|| { tail -20 run.log; exit 1; }
	grep "Verdict" $(EQUIV_DIR)/run.log

# EQUIVALENCE OF THE ECO
# An ECO's final netlist against its resynthesized revision (ECO_EQUIV_BUILD, revision 2 unless
# named), netlist to netlist, with the scan outputs taken off both and the registers left free
# to pair by behaviour.
ECO_EQUIV_BUILD ?= $(ECO_BUILD)
ECO_EQUIV_NETLIST ?= $(ECO_EQUIV_BUILD)/final/lap.v
ECO_EQUIV_DIR ?= $(ECO_EQUIV_BUILD)/equiv/netlists

.PHONY: eco-equiv
eco-equiv: $(BUILD)/equiv/reference/lap.v $(ECO_EQUIV_BUILD)/synth/lap.v $(ECO_EQUIV_NETLIST)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(PYTHON) tools/equiv_copy.py $(ECO_EQUIV_BUILD)/synth/lap.v $(ECO_EQUIV_DIR)/in/reference.v --top lap --port scan_out
	$(PYTHON) tools/equiv_copy.py $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_DIR)/in/netlist.v --top lap --port scan_out
	cp $(BUILD)/equiv/reference/lap.v.boxes $(ECO_EQUIV_DIR)/in/boxes
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/boxes']"; \
	  echo "  - ['in/netlist.v', 'in/boxes']"; \
	  echo "verilog_design1_top: 'lap'"; \
	  echo "verilog_design2_top: 'lap'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(patsubst %,'%',$(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3000"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(ECO_EQUIV_DIR)/job.yaml
	cd -P $(ECO_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 \
		|| { grep "Verdict" run.log; exit 1; }
	grep "Verdict" $(ECO_EQUIV_DIR)/run.log

# BENCH RUNS
# A bench from a file list, in four states from X. Netlists run without their specify
# blocks, and files without a time unit get 1 ns.
sim_bench = $(SIM) --timescale 1ns/1ps -nospecify --seed 1 -f $(1) --top $(2)

# EQUIVALENCE OF A MUTANT
# A sign-off mutant that no test can catch is kept as a patch to rtl/ in tests/cases/mutants/,
# and the patched copy is proved equal to the RTL from reset. The checker reads word cells on
# the golden side only, so both references are lowered to Yosys's gate cells in the same way,
# with an x read as 0, and their registers keep their names.
MUTANT ?=
MUTANT_DIR = $(BUILD)/mutants/$(MUTANT)
MUTANT_BUDGET ?= 3000
lower_reference = yosys -q -p '$(foreach lib,$(LIBS_SLOW),read_liberty -lib $(lib);) read_verilog -icells $(1); \
	hierarchy -top lap; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(2)'

.PHONY: equiv-mutant
equiv-mutant: $(BUILD)/equiv/reference/lap.v
	@test -f tests/cases/mutants/$(MUTANT).patch || { echo "no tests/cases/mutants/$(MUTANT).patch"; exit 1; }
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/copy $(MUTANT_DIR)/in
	cp -r rtl $(MUTANT_DIR)/copy/rtl
	patch -s -d $(MUTANT_DIR)/copy -p1 < tests/cases/mutants/$(MUTANT).patch
	cd $(MUTANT_DIR)/copy && $(SYNTH) ref --top lap $(addprefix --lib ,$(LIBS_SLOW)) --remove-port scan_out \
		-o ../mutant.v $(RTL_FILES) > ../reference.log 2>&1 || { tail -20 ../reference.log; exit 1; }
	$(call lower_reference,$(BUILD)/equiv/reference/lap.v,$(MUTANT_DIR)/in/golden.v) > $(MUTANT_DIR)/lower.log 2>&1
	$(call lower_reference,$(MUTANT_DIR)/mutant.v,$(MUTANT_DIR)/in/mutant.v) >> $(MUTANT_DIR)/lower.log 2>&1
	cp $(BUILD)/equiv/reference/lap.v.boxes $(MUTANT_DIR)/in/boxes
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/boxes']"; \
	  echo "  - ['in/mutant.v', 'in/boxes']"; \
	  echo "verilog_design1_top: 'lap'"; \
	  echo "verilog_design2_top: 'lap'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(patsubst %,'%',$(LIBS_SLOW)))]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0, cfg_rst_n: 0}"; \
	  echo "reset_cycles: 3"; \
	  echo "unset_registers: coupled"; \
	  echo "coarse_cells: false"; \
	  echo "fine_cells: both"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(MUTANT_DIR)/job.yaml
	cd -P $(MUTANT_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep "Verdict" $(MUTANT_DIR)/run.log
