BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all
all: place

include $(sort $(wildcard mk/*.mk))
