# Graph cluster build

SHELL := /bin/bash
.DEFAULT_GOAL := help

-include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include formal/model.mk
-include scripts/checks.mk

help:
	@echo "make sim | make model | make synth | make place | make signoff | make ci"

ci:
	bash scripts/ci.sh
.PHONY: help ci
