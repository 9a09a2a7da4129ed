# Every stage writes below build/, which may be a link to a cache folder.
BUILD ?= build
PYTHON ?= python3

.PHONY: all test
all: test

include $(sort $(wildcard mk/*.mk))
