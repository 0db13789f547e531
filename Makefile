# Quickstep-ROB build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help
all: help

help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed -e 's/:.*## /\t/' | sort

-include tools/*.mk
-include mk/*.mk
