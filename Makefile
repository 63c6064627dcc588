# build folder, shared by every stage
BUILD ?= build
export BUILD

.PHONY: all
all: signoff

include $(sort $(wildcard mk/*.mk))
