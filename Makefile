# Plinth-SRE build

.DEFAULT_GOAL := all

# Each level's rules add their own build, continuous integration and sign-off targets to these lists.
ALL_TARGETS :=
CI_TARGETS :=
SIGNOFF_TARGETS :=

# grades of the one layout
# Each level has a sign-off configuration for each grade: its own name at 900 MHz, with _1g at 1 GHz.
SIGNOFF_GRADES := 900m 1g
signoff_config = $(1)$(if $(filter 900m,$(2)),,_$(2))
grade_name = $(if $(filter 900m,$(1)),900 MHz,$(if $(filter 1g,$(1)),1 GHz,$(1)))

# $(call signoff_run,LEVEL,GRADE,OPTIONS) runs the sign-off command on a level's configuration at a grade. The
# configuration passes the grade's period to every mode, and the environment carries it as well.
signoff_run = CORE_PERIOD_PS=$(call grade_core_period,$(2)) signoff run signoff/$(call signoff_config,$(1),$(2)).toml $(3)

include tools/tools.mk $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
include flow/common.mk
include $(sort $(wildcard flow/*/rules.mk))
-include tests/tests.mk
include scripts/checks.mk $(filter-out scripts/checks.mk,$(sort $(wildcard scripts/*.mk)))

.PHONY: all ci signoff
all: $(ALL_TARGETS)

# Take every level through placement with its checks, as continuous integration does.
ci: $(CI_TARGETS)

# Rebuild every level to GDS, run the sign-off command at both grades and the project's own checks on it.
# The checks run after the sign-off runs, since they read the netlists, parasitics and reports that those leave.
# Those whose constraints take the core period run once at each grade, each into a folder of its own.
SIGNOFF_CHECKS = check-xprop check-bist check-scan-shift check-figures check-read-path check-pin-order check-lane-hit-tag \
  check-lane-pick check-job-table
SIGNOFF_GRADE_CHECKS = check-flat-timing check-top-model
GRADE_CHECK_TARGETS = $(addprefix grade-checks-,$(SIGNOFF_GRADES))

.PHONY: $(GRADE_CHECK_TARGETS)
signoff: $(SIGNOFF_TARGETS)
	$(MAKE) -k $(SIGNOFF_CHECKS) $(GRADE_CHECK_TARGETS)

$(GRADE_CHECK_TARGETS): grade-checks-%:
	$(MAKE) -k $(SIGNOFF_GRADE_CHECKS) GRADE=$*

# README picture of the routed top
# doc/layout.png is committed; this rule makes it again from the routed strip.
.PHONY: readme-picture
readme-picture: build/top_flow/7_final.def scripts/readme_picture.tcl
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$< PICTURE_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/readme_picture.tcl > build/readme_picture.log 2>&1
