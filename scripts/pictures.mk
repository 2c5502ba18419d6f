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
