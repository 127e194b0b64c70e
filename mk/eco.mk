# FUNCTIONAL CHANGE
# The change revision is a copy of the base revision's sources with every patch in eco/ applied in
# name order, so the base revision's RTL, bench and model stay as they are and make still rebuilds
# its database. The copied design descriptions name the copied files, because the sign-off command
# reads a design.json's paths from the project root.

ECO_TREE ?= build/eco/tree
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_OUT ?= build/signoff/eco-bench

# The change's own sign-off configuration once it exists, else a small one written here with the
# base revision's limits and the copied design and macro models, enough for the design and bench checks
ECO_SIGNOFF_CONFIG ?= $(or $(wildcard signoff/srm_top_eco.toml),build/eco/srm_top_eco.toml)

.PHONY: eco-tree eco-bench

define ECO_DESIGN_PATHS
import json, sys
tree = sys.argv[1]
for name in sys.argv[2:]:
    path = tree + "/" + name
    design = json.load(open(path))
    design["files"] = [tree + "/" + file for file in design["files"]]
    design["bench"]["files"] = [tree + "/" + file for file in design["bench"]["files"]]
    design["model"] = tree + "/" + design["model"]
    json.dump(design, open(path, "w"), indent=2)
endef
export ECO_DESIGN_PATHS

eco-tree:
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	cp -r rtl tb model sim designs design.json $(ECO_TREE)/
	@for file in $(ECO_PATCHES); do \
	  echo "eco-tree: patch -p1 < $$file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE) -i $(abspath $$file) || \
	    { echo "eco-tree: FAIL, $$file does not apply"; exit 1; }; \
	done
	@python3 -c "$$ECO_DESIGN_PATHS" $(ECO_TREE) design.json designs/srm_lane.json
	@echo "eco-tree: $(ECO_TREE) with $(words $(ECO_PATCHES)) patches: $(notdir $(ECO_PATCHES))"

build/eco/srm_top_eco.toml: mk/eco.mk
	@mkdir -p $(dir $@)
	@{ echo 'include = "signoff/srm_top.limits.toml"'; \
	  echo 'design = "$(ECO_TREE)/design.json"'; \
	  for macro in fakeregfile_64x64 fakeram7_256x256 fakeram_256x128 fakeram7_128x64; do \
	    echo; echo '[[macro]]'; echo "name = \"$$macro\""; echo "model = [\"$(ECO_TREE)/sim/macros/$$macro.sv\"]"; \
	  done; } > $@

eco-bench: eco-tree $(ECO_SIGNOFF_CONFIG)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only design,bench --out $(ECO_OUT) -j $(THREADS)
