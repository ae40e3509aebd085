# ==============================================================================
# tools.mk
# Tool commands behind the top-level Makefile
# ==============================================================================

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck
SIMULATOR   := poppy

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,LANES,SOURCES)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# The 1 GHz grade: the script of 1.0 with the grade's constraints and the
# threshold flavors that it is given.
# $(call synthesize_grade,OUT_DIR,LANES,SOURCES,SDC,FLAVORS)
synthesize_grade = SYNTH_SDC=$(4) SYNTH_VTS="$(5)" $(SYNTHESIS) tools/synth_1_3.tcl $(1) $(2) $(3) \
	> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# Release 1.4: the script of 1.0 with the wide index macro and the
# constraints of 1.4.
# $(call synthesize_1_4,OUT_DIR,LANES,SOURCES)
synthesize_1_4 = $(SYNTHESIS) tools/synth_1_4.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# $(call unit_area,OUT_DIR,TOP,SOURCES): one unit of the default lane count
# mapped alone for area at the slow corner, RVT, with the flow's barred sizes;
# the tool's summary goes to OUT_DIR/area.log.
UNIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
UNIT_LIBS    := $(UNIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                $(foreach group,INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 \
                  OA_RVT_SS_nldm_211120,$(UNIT_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
unit_area = mkdir -p $(1) && $(SYNTHESIS) --top $(2) $(addprefix --lib ,$(UNIT_LIBS)) --threads $(THREADS) \
	--dont-use '*x1p*' --dont-use '*xp*' --dont-use 'SDF*' --dont-use 'DFFHQx4*' -o $(1)/$(2).v $(3) \
	> $(1)/area.log 2>&1 || { tail -20 $(1)/area.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The tree builder trades skew for slack unless it is bounded. 40 ps of its
# own leaves room under the 80 ps skew target for routing.
export CTS_OPTIONS := -max_skew 40

# $(call lay_out,SCRIPT,LOG): one stage, OpenROAD commands only
lay_out = $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(call prove_equal,WORK_DIR,NETLIST,STAGES_DIR,LANES,SOURCES)
prove_equal = tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# $(call changed_registers,WORK_DIR,OLD_NETLIST,NEW_NETLIST,LIST)
changed_registers = tools/registers.sh $(1) $(2) $(3) $(4)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call short_bench,WORK_DIR,DESIGN,PERIOD_NS,TESTS): the bench of a design
# file built and run for the named tests at the given clk_core period
short_bench = GRADE_BENCH_WORK=$(1) GRADE_BENCH_DESIGN=$(2) GRADE_BENCH_PERIOD=$(3) \
	GRADE_BENCH_TESTS="$(4)" GRADE_BENCH_JOBS=$(THREADS) tools/grade_bench.sh

# ------------------------------------------------------------------------------
# Versions for the run records
# ------------------------------------------------------------------------------

tool_versions = { $(SYNTHESIS) --version; $(LAYOUT) -version; \
	$(EQUIVALENCE) --version; $(SIMULATOR) --version; } 2>&1

# ------------------------------------------------------------------------------
# Release 1.4
# ------------------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,LOG): one four-state run of a self-checking
# bench at seed 1, exit 1 on its $error and on a build error
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads 1 \
	--build-threads 1 > $(3) 2>&1

# $(call prove_rtl_equal,WORK_DIR,LANES,GOLDEN_LIST,CANDIDATE_LIST): two RTL
# designs register by register, with their macros cut at the pins
prove_rtl_equal = tools/equiv_rtl.sh $(1) $(2) $(3) $(4)

# $(call prove_equal_1_4,WORK_DIR,NETLIST,STAGES_DIR,LANES,SOURCES): a
# synthesized or layout netlist of 1.4 against its RTL, with the wide macro
prove_equal_1_4 = tools/equiv_1_4.sh $(1) $(2) $(3) $(4) $(5)
