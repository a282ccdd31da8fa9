SHELL := /bin/bash
export TMPDIR ?= /tmp

CONFIG := signoff/cobarin_wrp.toml

.PHONY: all ci function

all: place

-include mk/*.mk
-include model/model.mk

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

ci: function early check-floorplan check-floorplan-case check-floorplan-outline-case gated-share gated-share-case eco-check-verdict-case \
	map-peak-function map-peak-netlist-case
