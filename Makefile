# Romansh-EQ build: model, bench, flow and sign-off

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all
all: bench-run

-include flow/flow.mk
-include flow/handoff.mk
-include tb/bench.mk
-include model/model.mk
-include signoff/signoff.mk
-include tests/checks/checks.mk
-include $(filter-out tests/checks/checks.mk,$(sort $(wildcard tests/checks/*.mk)))

# layout pictures for the documents (committed, made by flow/scripts/picture.py from a
# database that the flow has already written; they never start a flow stage)
TILE_LEF ?= build/eq_tile/eq_tile.lef
PICTURES := romansh_eq/6_final

.PHONY: pictures
pictures:
	@for stage in $(PICTURES); do \
	  odb=build/$$stage.odb; name=$$(echo $$stage | tr / _); \
	  if [ -f $$odb ]; then \
	    mkdir -p build/picture doc/pictures; \
	    echo "read_db $$odb; write_def build/picture/$$name.def" | openroad -no_splash -exit > /dev/null || exit 1; \
	    klayout -zz -r flow/scripts/picture.py -rd def_file=build/picture/$$name.def -rd png=doc/pictures/$$name.png -rd size=480 \
	      -rd extra_lefs=$(TILE_LEF) || exit 1; \
	    echo "doc/pictures/$$name.png"; \
	  fi; \
	done

# the CI pass (.ci/run calls this)
.PHONY: ci
ci:
	bash tests/ci.sh
