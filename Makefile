BUILD ?= build
export BUILD

.PHONY: all test lint model clean

all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
