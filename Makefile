# top-level targets; each area keeps its rules in mk/
BUILD ?= build
THREADS ?= 4

.PHONY: all
all: sim

include $(wildcard mk/*.mk)
