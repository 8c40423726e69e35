# Builds, tests and signs off Vavau-RSQ. Each part of the build has its own file in mk/.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: test

help:
	@echo "make test      testbench on the RTL, with the latency probes"
	@echo "make model     protocol models (outside CI)"
	@echo "make ci        what CI runs"
	@echo "make signoff   every level to GDS and sign-off"

include $(sort $(wildcard mk/*.mk))
