# patang-ivs build. Each part keeps its own rules in mk/ and tools/.
PYTHON  ?= python3
BUILD   ?= build
KIT_DIR ?= $(BUILD)/kit

# Content, not dates, decides what is stale: a checkout or a touch that keeps
# a file's content leaves every stage that reads it as it was.
ifndef DATES_KEPT
export DATES_KEPT := $(shell $(PYTHON) scripts/keep_dates.py $(BUILD)/dates.json && echo 1)
ifneq ($(DATES_KEPT),1)
$(error the record of file contents could not be updated)
endif
endif

.PHONY: all test
all: test

include $(wildcard mk/*.mk)
include $(wildcard tools/*.mk)
