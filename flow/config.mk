PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = luma_fusion
export DESIGN_NICKNAME = luma_fusion
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/luma_fusion_func.sdc

# synthesis at the slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# flat synthesis; the slash keeps flattened names as hierarchical paths, so slice registers and engines
# keep their names. With the slang frontend every instance is a module of its own, and hierarchical
# synthesis kept a different set of them (the SRAM wrappers among them), which moved the flow's names
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /

# The slang frontend reads the RTL. Yosys's own Verilog frontend synthesized the scheduler's arbitration
# (arrays written and read again in one always block) with logic loops, and that netlist failed the
# gate-level bench where the RTL passes (runs/signoff_fourth.rst); the sign-off command reads the RTL
# with slang too. The unroll limit covers the window's and the filter's loops
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --unroll-limit 200000
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_memories.tcl

# the stock full and half adder map is slow at this size, so adders go through the generic mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ring and level memories
SRAMS = fakeram7_256x256 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
