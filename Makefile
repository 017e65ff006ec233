# Bilaspur-MTR build
#
# make test      what CI runs (see README)
# make model     Murphi models of the tag protocol and the table pipeline
# make signoff   every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all test model signoff clean
all: test

-include tools/tools.mk
-include mk/*.mk

clean:
	rm -rf $(BUILD)/*
