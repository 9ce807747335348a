# build/ is a link to a cache folder outside the checkout when one is set up; otherwise a plain folder
BUILD ?= build
export BUILD

.PHONY: all bank top bench early signoff clean

all: top

include tools/tools.mk
include flow/ecmp_bank/bank.mk
include flow/dory_ecmp/top.mk

clean:
	rm -rf $(BUILD)/*
