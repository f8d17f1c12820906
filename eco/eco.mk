# Release 1.1 RTL: a copy of rtl/ with eco/soft_sign.patch applied, and its design.json

ECO_COPY = build/eco/src
ECO_SOFT_CASES = tests/cases/release_1_1

.PHONY: eco-rtl
eco-rtl: $(ECO_COPY).stamp

# The folder rtl is a prerequisite so that a removed file also counts.
# Everything is written to a staging folder first and copied over by
# content, so a file whose content is the same is left untouched, date
# included. The build link may point to a folder that does not exist yet.
$(ECO_COPY).stamp: rtl $(wildcard rtl/*.sv) eco/soft_sign.patch design.json eco/make_design.py eco/eco.mk
	mkdir -p "$$(readlink -m build)"
	rm -rf $(ECO_COPY).new
	mkdir -p $(ECO_COPY).new/rtl $(ECO_COPY)
	cp rtl/*.sv $(ECO_COPY).new/rtl/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO_COPY).new < eco/soft_sign.patch
	$(PYTHON) eco/make_design.py design.json --rtl $(ECO_COPY)/rtl --soft-cases $(ECO_SOFT_CASES) > $(ECO_COPY).new/design.json
	rsync -r --checksum --delete $(ECO_COPY).new/ $(ECO_COPY)/
	rm -rf $(ECO_COPY).new
	touch $@
