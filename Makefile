BUILD ?= build
PYTHON ?= python3
export BUILD PYTHON

.PHONY: all test lint
all: test

include $(sort $(wildcard mk/*.mk))
