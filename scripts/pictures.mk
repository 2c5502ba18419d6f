# Layout pictures

# lane picture with its clock tree
# doc/lane_layout.png is committed; this rule draws it again from the routed lane. The layout is not a
# prerequisite, so that a picture never starts the lane's flow. The session runs with its window offscreen,
# because a session without one ignores the highlights that mark the tree.
LANE_PICTURE_DEF ?= $(LANE)/7_final.def
LANE_PICTURE ?= doc/lane_layout.png
LANE_PICTURE_LOG ?= $(CHECKS)/pictures/lane_picture.log
LANE_PICTURE_TITLE ?= sre_lane$(if $(RECORD_RUN), $(RECORD_RUN)), $(LANE_PICTURE_DEF)

.PHONY: lane-picture
lane-picture:
	@echo "lane-picture: $(LANE_PICTURE) from $(LANE_PICTURE_DEF)"
	@test -f $(LANE_PICTURE_DEF) || { echo "lane-picture: no lane layout $(LANE_PICTURE_DEF)"; exit 1; }
	@mkdir -p $(dir $(LANE_PICTURE_LOG))
	PICTURE_LEFS='$(LANE_LEFS)' PICTURE_DEF=$(LANE_PICTURE_DEF) PICTURE_PNG=$(LANE_PICTURE) \
	  PICTURE_TITLE='$(LANE_PICTURE_TITLE)' QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash scripts/lane_picture.tcl > $(LANE_PICTURE_LOG) 2>&1 \
	  || { tail $(LANE_PICTURE_LOG); exit 1; }
	@grep '^lane_picture:' $(LANE_PICTURE_LOG)

# west end of the top with its spare cells
# doc/west_end.png is committed; this rule draws it again from the routed top.
WEST_PICTURE_DEF ?= $(TOP)/7_final.def
WEST_PICTURE ?= doc/west_end.png
WEST_PICTURE_LOG ?= $(CHECKS)/pictures/west_picture.log
WEST_PICTURE_TITLE ?= plinth_sre$(if $(RECORD_RUN), $(RECORD_RUN)), $(WEST_PICTURE_DEF)

.PHONY: west-picture
west-picture:
	@echo "west-picture: $(WEST_PICTURE) from $(WEST_PICTURE_DEF)"
	@test -f $(WEST_PICTURE_DEF) || { echo "west-picture: no top layout $(WEST_PICTURE_DEF)"; exit 1; }
	@mkdir -p $(dir $(WEST_PICTURE_LOG))
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$(WEST_PICTURE_DEF) PICTURE_PNG=$(WEST_PICTURE) PICTURE_WIDTH_UM=160 \
	  PICTURE_TITLE='$(WEST_PICTURE_TITLE)' QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash scripts/west_picture.tcl > $(WEST_PICTURE_LOG) 2>&1 \
	  || { tail $(WEST_PICTURE_LOG); exit 1; }
	@grep '^west_picture:' $(WEST_PICTURE_LOG)
