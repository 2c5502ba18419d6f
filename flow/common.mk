# Flow settings shared by every block

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
THREADS ?= 4

# clock periods
# One layout serves both grades and is built at the 1 GHz grade's core period. The constraints read the period
# from CORE_PERIOD_PS, which every synthesis and layout session gets from FLOW_CORE_PERIOD_PS. Checks and
# hand-off of a grade set GRADE (1g or 900m), which changes no layout.
FLOW_CORE_PERIOD_PS = 1000
GRADE ?= 1g
grade_core_period = $(if $(filter 900m,$(1)),1111,$(if $(filter 1g,$(1)),1000,$(error unknown grade '$(1)')))
CORE_PERIOD_PS = $(call grade_core_period,$(GRADE))
export CORE_PERIOD_PS

# extra sign-off options, such as --record after a change that moves the figures, and sign-off's own jobs,
# which change no layout
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export THREADS PLATFORM_DIR

# cell libraries by corner
cell_groups = AO_$(1)VT_$(2)_nldm_211120.lib.gz INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
  OA_$(1)VT_$(2)_nldm_211120.lib.gz SEQ_$(1)VT_$(2)_nldm_220123.lib SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz
corner_libs = $(foreach vt,L R SL,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call cell_groups,$(vt),$(1))))
SLOW_CELL_LIBS = $(call corner_libs,SS)
FAST_CELL_LIBS = $(call corner_libs,FF)
TYPICAL_CELL_LIBS = $(call corner_libs,TT)
macro_libs = $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(1)))
macro_lefs = $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(1)))
export SLOW_CELL_LIBS FAST_CELL_LIBS TYPICAL_CELL_LIBS

# content stamps
# $(call content_stamp,STAMP,FILES,WORDS) makes STAMP hold the sums of FILES and the WORDS, and rewrites it only
# when they change, so a stage that depends on its stamp is redone on a change of content, never of date.
# The new sums go to a file named after the checkout, because two checkouts may share one build folder.
STAMP_SUFFIX := new$(subst /,-,$(ROOT))

define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's|$(ROOT)/||'; echo '$(3)'; } > $$@.$(STAMP_SUFFIX)
	@if cmp -s $$@.$(STAMP_SUFFIX) $$@; then rm -f $$@.$(STAMP_SUFFIX); else mv $$@.$(STAMP_SUFFIX) $$@; \
	  echo "stamp: $$(notdir $$@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Print the exported settings as shell lines, for a session started by hand.
.PHONY: flow-env
flow-env:
	@echo "export PLATFORM_DIR='$(PLATFORM_DIR)' THREADS=$(THREADS)"
	@echo "export SLOW_CELL_LIBS='$(SLOW_CELL_LIBS)'"
	@echo "export FAST_CELL_LIBS='$(FAST_CELL_LIBS)'"
	@echo "export TYPICAL_CELL_LIBS='$(TYPICAL_CELL_LIBS)'"
