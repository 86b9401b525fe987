# Romansh-EQ build: model, bench, flow and sign-off

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all
all: bench-run

-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include signoff/signoff.mk
-include tests/checks/checks.mk
