# Hanksite-PSI build: flow stages by level, tests and sign-off

NUM_CORES ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

export NUM_CORES FLOW_HOME

.PHONY: all
all: place

include flow/lane.mk
include flow/top.mk
-include tests/tests.mk
include checks/checks_timing.mk
include checks/checks_sim.mk
include flow/signoff.mk
include flow/handoff.mk

# layout pictures for the README, made from each level's latest placed database
PICTURE_LEVELS ?= psi_lane psi_top
PICTURE_STAGE ?= 3_2_place
PICTURE_BUILD_psi_lane ?= $(BUILD)/psi_lane
PICTURE_BUILD_psi_top ?= $(BUILD)/psi_top

.PHONY: pictures
pictures:
	mkdir -p $(BUILD)/pictures doc/images
	$(foreach level,$(PICTURE_LEVELS),PICTURE_DB=$(PICTURE_BUILD_$(level))/$(PICTURE_STAGE).odb PICTURE_BOXES=$(BUILD)/pictures/$(level).boxes \
	    openroad -exit -no_init flow/common/picture_boxes.tcl > $(BUILD)/pictures/$(level).log 2>&1 && \
	  $(PYTHON_EXE) flow/common/picture.py $(BUILD)/pictures/$(level).boxes doc/images/$(level).png 600 &&) true
