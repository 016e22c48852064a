# barberry-tl build: make <target>, see README.rst

SHELL := /bin/bash
BUILD := build

.PHONY: all
all: place

include tools/tools.mk
include flow/synth.mk
include flow/flow.mk
include flow/ci.mk
include model/model.mk
include tb/tb.mk
include tb/gate.mk
include flow/extra.mk
include flow/checks.mk
include flow/signoff.mk
include flow/handoff.mk
