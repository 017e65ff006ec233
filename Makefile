# Bilaspur-MTR build
#
# make test      what CI runs (see README)
# make model     Murphi models of the tag protocol and the table pipeline
# make signoff   release 1.2 from a clean checkout, its metal-only change, then sign-off of release 1.2.1
# make signoff-1.2  release 1.2's own sign-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all test model signoff clean
all: test

-include tools/tools.mk
-include mk/*.mk

clean:
	rm -rf $(BUILD)/*
