# Functional ECO of release 1.1

# The frozen sources stay as release 1.0 left them. Each patch applies to a
# copy in build/eco/src, in the order of its number.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/[0-9]*.patch))

eco-src:
	@bash eco/apply.sh $(ECO_SRC) $(ECO_PATCHES)
.PHONY: eco-src
