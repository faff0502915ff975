# RELEASE 1.3 SOURCES
# Release 1.2's patched sources with eco/linkfix.patch applied
LINKFIX_SRC = build/linkfix/src
LINKFIX_BASE = rtl model tb tests/cases design.json
LINKFIX_PATCH = eco/linkfix.patch

.PHONY: linkfix_src
linkfix_src: clipped_src
	$(call patched_copy,linkfix_src,$(CLIPPED_SRC),$(LINKFIX_BASE),$(LINKFIX_PATCH),$(LINKFIX_SRC),eco/patched.mk eco/linkfix.mk)
