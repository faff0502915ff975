# RELEASE 1.2 SOURCES
# The frozen sources with eco/clipped.patch applied
CLIPPED_SRC = build/clipped/src
CLIPPED_BASE = rtl model tb tests/cases design.json
CLIPPED_PATCH = eco/clipped.patch

.PHONY: clipped_src
clipped_src:
	$(call patched_copy,clipped_src,.,$(CLIPPED_BASE),$(CLIPPED_PATCH),$(CLIPPED_SRC),eco/patched.mk eco/clipped.mk)
