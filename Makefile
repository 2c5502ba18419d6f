# Plinth-SRE build

.DEFAULT_GOAL := all

# Each level's rules add their own build, continuous integration and sign-off targets to these lists.
ALL_TARGETS :=
CI_TARGETS :=
SIGNOFF_TARGETS :=

include tools/tools.mk $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
include flow/common.mk
include $(sort $(wildcard flow/*/rules.mk))
-include tests/tests.mk
include scripts/checks.mk $(filter-out scripts/checks.mk,$(sort $(wildcard scripts/*.mk)))

.PHONY: all ci signoff
all: $(ALL_TARGETS)

# Take every level through placement with its checks, as continuous integration does.
ci: $(CI_TARGETS)

# Rebuild every level to GDS and run the sign-off command and the project's own checks on it.
# The checks, on the base and on ECO 1, run after the sign-off runs, since they read the netlists and parasitics that those leave.
SIGNOFF_CHECKS = check-xprop check-bist check-scan-shift check-figures check-flat-timing check-read-path check-pin-order check-top-model \
  check-lane-hit-tag

signoff: $(SIGNOFF_TARGETS)
	$(MAKE) -k $(SIGNOFF_CHECKS) eco-checks

# README picture of the routed top
# doc/layout.png is committed; this rule makes it again from the routed strip.
.PHONY: readme-picture
readme-picture: build/top_flow/7_final.def scripts/readme_picture.tcl
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$< PICTURE_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/readme_picture.tcl > build/readme_picture.log 2>&1
