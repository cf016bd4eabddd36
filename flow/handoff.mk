# Hand-off views

HANDOFF = build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_EDGES = south north west east

# Databases to hand off, by folder under build/
# The frozen databases are always handed off. A level's ECO database (build/<level>_eco/, with the same final.odb,
# final.gds, final.spef and views/ as the frozen one) is handed off where its final.odb exists. HANDOFF_ECO=1 asks
# for both ECO databases whether or not they exist, so that make builds them or stops; HANDOFF_ECO=0 leaves them out.
HANDOFF_ECO ?=
handoff_eco = $(if $(filter 1,$(HANDOFF_ECO)),$(1)_eco,$(if $(filter 0,$(HANDOFF_ECO)),,$(if \
	$(wildcard build/$(1)_eco/final.odb),$(1)_eco)))
HANDOFF_DATABASES ?= $(LEVELS) $(foreach level,$(LEVELS),$(call handoff_eco,$(level)))

# Views of one database: $(1) folder under build/, $(2) level
define handoff_views

$(1)_HANDOFF = $$(HANDOFF)/$(1)/$(2).gds $$(HANDOFF)/$(1)/$(2).lef $$(HANDOFF)/$(1)/$(2).v $$(HANDOFF)/$(1)/$(2).spef \
	$$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF)/$(1)/$(2)_$$(corner).lib) \
	$$(foreach mode,$$(HANDOFF_MODES),$$(HANDOFF)/$(1)/$(2)_$$(mode).sdc) \
	$$(foreach edge,$$(HANDOFF_EDGES),$$(HANDOFF)/$(1)/$(2)_pins_$$(edge).txt)

# Layout, abstract and parasitics
# The flow extracts once, with the kit's single set of extraction rules, so one SPEF serves every corner.
$$(HANDOFF)/$(1)/$(2).gds: build/$(1)/final.gds
	@mkdir -p $$(@D) && cp $$< $$@

$$(HANDOFF)/$(1)/$(2).lef: build/$(1)/views/$(2).lef
	@mkdir -p $$(@D) && cp $$< $$@

$$(HANDOFF)/$(1)/$(2).spef: build/$(1)/final.spef
	@mkdir -p $$(@D) && cp $$< $$@

# Timing views and constraints
$$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF)/$(1)/$(2)_$$(corner).lib): \
		$$(HANDOFF)/$(1)/$(2)_%.lib: build/$(1)/views/$(2)_%.lib
	@mkdir -p $$(@D) && cp $$< $$@

$$(foreach mode,$$(HANDOFF_MODES),$$(HANDOFF)/$(1)/$(2)_$$(mode).sdc): \
		$$(HANDOFF)/$(1)/$(2)_%.sdc: constraints/$(2)_%.sdc
	@mkdir -p $$(@D) && cp $$< $$@

# Netlist of the final database
$$(HANDOFF)/$(1)/$(2).v: build/$(1)/final.odb scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	@LEVEL=$(2) CHECK_ODB=$$< CHECK_NETLIST=$$@ CHECK_SPEF= flow/run.sh $$(HANDOFF)/logs/$(1)_netlist.log \
		openroad -no_splash -exit -threads $$(THREADS) scripts/write_netlist.tcl || { rm -f $$@; exit 1; }

# Pin order of each edge, checked against the frozen pin table
$$(foreach edge,$$(HANDOFF_EDGES),$$(HANDOFF)/$(1)/$(2)_pins_$$(edge).txt) &: build/$(1)/final.odb flow/$(2)/pins.tsv \
		scripts/pin_order.py
	@mkdir -p $$(@D)
	@flow/run.sh $$(HANDOFF)/logs/$(1)_pins.log openroad -python -no_splash -exit scripts/pin_order.py --level $(2) \
		--odb $$< --table flow/$(2)/pins.tsv --out $$(@D)

endef

$(foreach database,$(HANDOFF_DATABASES),$(eval $(call handoff_views,$(database),$(patsubst %_eco,%,$(database)))))

.PHONY: views
views: $(foreach database,$(HANDOFF_DATABASES),$($(database)_HANDOFF))
	@for database in $(HANDOFF_DATABASES); do \
		echo "views: $$database in $(HANDOFF)/$$database"; \
	done
