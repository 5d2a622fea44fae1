# Hand-off views of each revision

VIEWS := build/views
VIEW_REVISIONS := a0 b0 b1
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_CLOCKS := core_clk fabric_clk
VIEW_THREADS := 4
export VIEW_THREADS

# Routed layouts of each revision. B0 is made by its own target from A0's
# routed database, and B1 by its own from B0's. While the Makefile has no B0
# target, the files already in B0_FINAL are taken as they stand.
A0_FINAL := $(BUILD)/final
B0_FINAL := build/b0/final
B0_GOAL := b0
A0_MADE_BY := $(FINAL_GDS)
B0_MADE_BY := b0-final
B1_FINAL := build/b1/final
B1_MADE_BY := b1

.PHONY: views $(addprefix views-,$(VIEW_REVISIONS)) b0-final pin-tables views-check-fails

b0-final:
	@targets=$$($(MAKE) --no-print-directory -pRrq -f $(firstword $(MAKEFILE_LIST)) : 2>/dev/null || true); \
	if grep -q '^$(B0_GOAL):' <<< "$$targets"; then \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(B0_GOAL); \
	else \
	  echo "views: no target $(B0_GOAL), so B0 is taken from $(B0_FINAL) as it stands"; \
	fi

views: $(addprefix views-,$(VIEW_REVISIONS))

# $(call view_session,REVISION,NAME,SCRIPT,SETTINGS): run one session of the
# layout tool on the revision's database, timed, with its log under logs/
view_session = echo "== views $(1), $(2)"; \
  mkdir -p $(VIEWS)/$(1)/logs; \
  start=$$(date +%s); \
  $(4) VIEW_DIR=$(VIEWS)/$(1) VIEW_REVISION=$(1) VIEW_DB=$($(call upper,$(1))_FINAL)/$(DESIGN).odb \
    $(PNR) $(3) > $(VIEWS)/$(1)/logs/$(2).log 2>&1 \
    || { tail -20 $(VIEWS)/$(1)/logs/$(2).log; echo "views $(1), $(2) failed, log in $(VIEWS)/$(1)/logs/$(2).log"; exit 1; }; \
  echo "$(1) $(2): $$(( $$(date +%s) - start )) s" > $(VIEWS)/$(1)/logs/$(2).time; \
  grep -h '^views:' $(VIEWS)/$(1)/logs/$(2).log || true
upper = $(subst a,A,$(subst b,B,$(1)))

# $(call view_checks,FOLDER,DEF,LOG): check a folder of views against its
# netlist and the routed DEF, and read each mode's constraints back on the
# netlist. Every check runs, and the last line fails if any did.
view_checks = status=0; \
  python3 scripts/check_views.py $(1) --design $(DESIGN) --def $(2) --clocks $(VIEW_CLOCKS) \
    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) > $(3) 2>&1 || status=1; \
  for mode in $(VIEW_MODES); do \
    CHECK_SDC=$(1)/$(DESIGN)_$$mode.sdc CHECK_NETLIST=$(1)/$(DESIGN).v \
      $(PNR) scripts/check_sdc.tcl > $(3).$$mode 2>&1 || status=1; \
    grep -h -E '^(views:|Error)' $(3).$$mode >> $(3) || echo "views: SDC $$mode: no result" >> $(3); \
  done; \
  [ $$status -eq 0 ]

# $(call revision_views,REVISION)
define revision_views
$(1)_DIR := $(VIEWS)/$(1)
$(1)_FINAL_DIR := $$($(call upper,$(1))_FINAL)
$(1)_VIEW_FILES := $$(addprefix $$($(1)_DIR)/$(DESIGN),.gds .v .lef \
  $$(VIEW_CORNERS:%=_%.lib) $$(VIEW_CORNERS:%=_%.spef) $$(VIEW_MODES:%=_%.sdc))

# Content of each routed file
$$($(1)_DIR)/inputs/%.sum: $$($(call upper,$(1))_MADE_BY) FORCE
	@$$(STAMP) $$@ $$($(1)_FINAL_DIR)/$$* --

# GDS and netlist as the layout wrote them
$$(addprefix $$($(1)_DIR)/$(DESIGN).,gds v): $$($(1)_DIR)/$(DESIGN).%: $$($(1)_DIR)/inputs/$(DESIGN).%.sum
	@echo "== views $(1), $$*"
	@cp $$($(1)_FINAL_DIR)/$(DESIGN).$$* $$@

# Abstract with the reserved M7 strips open
$$($(1)_DIR)/lef.sum: $$($(1)_DIR)/inputs/$(DESIGN).odb.sum FORCE
	@$$(STAMP) $$@ $$< flow/views_lef.tcl flow/abstract_strips.py tools/tools.mk --

$$($(1)_DIR)/$(DESIGN).lef: $$($(1)_DIR)/lef.sum
	@$$(call view_session,$(1),lef,flow/views_lef.tcl,)
	@python3 flow/abstract_strips.py $$($(1)_DIR)/work/$(DESIGN)_bloated.lef --strips $$($(1)_DIR)/work/reserved_m7.json -o $$@

# Parasitics and timing model of each corner, a session each
$$(VIEW_CORNERS:%=$$($(1)_DIR)/%.sum): $$($(1)_DIR)/%.sum: $$($(1)_DIR)/inputs/$(DESIGN).odb.sum FORCE
	@$$(STAMP) $$@ $$< flow/views_corner.tcl flow/libraries.tcl $$(SDC_FILES) tools/tools.mk -- \
	  $$(LIBS_SLOW) $$(LIBS_FAST) $$(RCX_RULES)

$$($(1)_DIR)/$(DESIGN)_%.lib $$($(1)_DIR)/$(DESIGN)_%.spef: $$($(1)_DIR)/%.sum
	@$$(call view_session,$(1),$$*,flow/views_corner.tcl,VIEW_CORNER=$$* FLOW_SDC=constraints/func.sdc)

# Constraints of each mode, self-contained, with both corners' parasitics
$$(VIEW_MODES:%=$$($(1)_DIR)/%.sum): $$($(1)_DIR)/%.sum: $$($(1)_DIR)/inputs/$(DESIGN).odb.sum \
  $$(VIEW_CORNERS:%=$$($(1)_DIR)/%.sum) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) flow/views_sdc.tcl flow/libraries.tcl $$(SDC_FILES) tools/tools.mk -- \
	  $$(LIBS_SLOW) $$(LIBS_FAST)

$$(VIEW_MODES:%=$$($(1)_DIR)/$(DESIGN)_%.sdc): $$($(1)_DIR)/$(DESIGN)_%.sdc: $$($(1)_DIR)/%.sum \
  $$(VIEW_CORNERS:%=$$($(1)_DIR)/$(DESIGN)_%.spef)
	@$$(call view_session,$(1),$$*,flow/views_sdc.tcl,VIEW_MODE=$$*)

# Check every view against the netlist and the layout, and list the port
# timing that the models carry
$$($(1)_DIR)/check.txt: $$($(1)_VIEW_FILES) $$($(1)_DIR)/inputs/$(DESIGN).def.sum scripts/check_views.py scripts/check_sdc.tcl \
  scripts/view_budgets.py
	@echo "== views $(1), checks"
	@start=$$$$(date +%s); \
	$$(call view_checks,$$($(1)_DIR),$$($(1)_FINAL_DIR)/$(DESIGN).def,$$($(1)_DIR)/check.part) \
	  || { cat $$($(1)_DIR)/check.part; exit 1; }; \
	echo "$(1) checks: $$$$(( $$$$(date +%s) - start )) s" > $$($(1)_DIR)/logs/checks.time
	@python3 scripts/view_budgets.py $$(VIEW_CORNERS:%=$$($(1)_DIR)/$(DESIGN)_%.lib) >> $$($(1)_DIR)/check.part
	@mv $$($(1)_DIR)/check.part $$@
	@cat $$@
	@cat $$($(1)_DIR)/logs/*.time | tee $$($(1)_DIR)/runtime.txt

views-$(1): $$($(1)_DIR)/check.txt

# Pin table by edge, from the routed DEF
doc/pins_$(1).csv: $$($(1)_DIR)/inputs/$(DESIGN).def.sum scripts/pin_table.py
	python3 scripts/pin_table.py $$($(1)_FINAL_DIR)/$(DESIGN).def --revision $(1) -o $$@
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call revision_views,$(revision))))

pin-tables: $(VIEW_REVISIONS:%=doc/pins_%.csv)

# The checks must refuse each fault of the list, made in a copy of A0's views
VIEW_FAULTS := tests/cases/views_faults.txt

views-check-fails: $(a0_DIR)/check.txt scripts/view_faults.py
	@echo "== views checks on the faults of $(VIEW_FAULTS), each expected to fail"
	@python3 scripts/view_faults.py $(VIEW_FAULTS) --views $(a0_DIR) --design $(DESIGN) -o $(VIEWS)/faults
	@for folder in $$(ls -d $(VIEWS)/faults/* | sort -V); do \
	  finding=$$(cat $$folder/finding.txt); \
	  if $(call view_checks,$$folder,$(A0_FINAL)/$(DESIGN).def,$$folder/check.log); then \
	    cat $$folder/check.log; echo "views-check-fails: $$folder passed"; exit 1; fi; \
	  grep -qF -- "$$finding" $$folder/check.log \
	    || { cat $$folder/check.log; echo "views-check-fails: $$folder failed without '$$finding'"; exit 1; }; \
	  echo "views-check-fails: $$folder refused: $$finding"; \
	done
	@echo "views-check-fails: every fault was refused as expected"
