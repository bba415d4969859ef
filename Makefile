# Falkenberg-LDPC engine
DESIGN   := ldpc_engine
BUILD    := build
PYTHON   ?= python3
THREADS  ?= 8
SYNTH    ?= $(BUILD)/synth
# Set ahead of the includes, since the own checks name their netlist after the layout database.
PNR      ?= $(BUILD)/pnr

.PHONY: all vectors bench regress synth floorplan place cts route final views signoff ci clean

all: place

include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)/*
