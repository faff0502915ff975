# PATCHED SOURCE COPIES
# A release made as an ECO applies its patch to a copy of the sources it starts from. The
# copy is redone when a hash over the content of those sources, the patch and the makefiles
# changes, because file dates are not kept by a checkout.
# $(1) target, $(2) folder of the sources, $(3) sources in it, $(4) patch, $(5) copy,
# $(6) more files in the hash
PATCH_EXCLUDES = -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' -not -name .source_hash
define patched_copy
	@test -f $(4) || { echo "$(1): $(4) is missing"; exit 1; }
	@hash=$$( { cd $(2) && find $(3) -type f $(PATCH_EXCLUDES) | LC_ALL=C sort | xargs sha1sum; cd $(CURDIR); \
		sha1sum $(4) $(6); } | sha1sum | cut -c1-40 ); \
	if [ -f $(5)/.source_hash ] && [ "$$hash" = "$$(cat $(5)/.source_hash)" ]; then \
		echo "$(1): up to date"; \
	else \
		echo "$(1): copying the sources and applying $(4)"; \
		rm -rf $(5) $(5).new; \
		mkdir -p $(5).new; \
		tar cf - -C $(2) --exclude=__pycache__ --exclude=.pytest_cache --exclude=.source_hash $(3) \
			| tar xf - -C $(5).new || exit 1; \
		if ! ( cd $(5).new && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
			< $(CURDIR)/$(4) > $(CURDIR)/$(5).log 2>&1 ); then \
			cat $(5).log; \
			echo "$(1): FAILED, $(4) does not apply cleanly"; \
			exit 1; \
		fi; \
		if find $(5).new -name '*.rej' -o -name '*.orig' | grep -q .; then \
			cat $(5).log; \
			echo "$(1): FAILED, rejected hunks"; \
			exit 1; \
		fi; \
		echo $$hash > $(5).new/.source_hash; \
		mv $(5).new $(5); \
		echo "$(1): $(5) ready"; \
	fi
endef
