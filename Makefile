# cobarin_wrp: make ci runs what the continuous integration runs
SHELL := /bin/bash
export TMPDIR ?= /tmp

CONFIG := signoff/cobarin_wrp.toml

.PHONY: all ci function early check-floorplan

all: place

-include mk/*.mk
-include model/model.mk

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants

ci: function place early check-floorplan
