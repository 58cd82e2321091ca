# patang-ivs build. Each part keeps its own rules in mk/ and tools/.
PYTHON  ?= python3
BUILD   ?= build
KIT_DIR ?= $(BUILD)/kit

.PHONY: all test
all: test

include $(wildcard mk/*.mk)
include $(wildcard tools/*.mk)
