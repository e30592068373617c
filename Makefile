# Line store build: technology set-up, synthesis, layout of tile_column and
# line_store, sign-off and hand-off views. Tool commands live in tools/.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
LEVELS := tile_column line_store
THREADS ?= 8

export PDK_ROOT FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Stage inputs are tracked by content: a stamp file changes only when the
# checksum of what it covers changes, so a fresh checkout with new dates
# rebuilds nothing that is already up to date.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all help
all: handoff

help:
	@echo "make tech | synth | place | route | signoff | handoff | model | bench | ci"

-include tools/tools.mk
-include tech/tech.mk
-include flow/flow.mk
-include tools/sim.mk
-include model/model.mk
