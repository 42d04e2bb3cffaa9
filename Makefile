# Hanksite-PSI build: flow stages by level, tests and sign-off

NUM_CORES ?= 8
BUILD ?= build

export NUM_CORES

.PHONY: all
all: place

include flow/lane.mk
include flow/top.mk
-include tests/tests.mk
