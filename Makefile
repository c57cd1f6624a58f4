# Appenzell-DQRX build

BUILD ?= build
export BUILD

.PHONY: all
all: place

include flow/*.mk
