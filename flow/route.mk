# Clock trees and routing of amasya_chip

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
CTS_SCRIPTS := flow/cts.tcl flow/spares.tcl flow/forwarded_clock.tcl $(LAYOUT_SETTINGS)
ROUTE_SCRIPTS := flow/route.tcl flow/decap.tcl flow/spare_map.tcl flow/forwarded_clock.tcl $(LAYOUT_SETTINGS)
ROUTED_DEF := $(ROUTE_DIR)/amasya_routed.def

.PHONY: cts route cts-picture route-picture

# Spare sets, clock trees and timing repair. The response port against the
# forwarded clock is then read at each corner alone.
cts: $(CTS_DIR)/amasya_cts.def

$(CTS_DIR)/amasya_cts.odb $(CTS_DIR)/amasya_cts.def &: $(PLACE_DIR)/amasya_placed.def $(CTS_SCRIPTS) $(CONSTRAINTS)
	mkdir -p $(CTS_DIR)
	PLACED=$(PLACE_DIR)/5_detail.odb RESULTS=$(CTS_DIR) THREADS=$(THREADS) $(PNR) -exit flow/cts.tcl \
		> $(CTS_DIR)/cts.log 2>&1 || (tail -n 30 $(CTS_DIR)/cts.log; exit 1)
	grep -E '^(spares|cts):' $(CTS_DIR)/cts.log
	for corner in slow fast; do \
	  CORNER=$$corner LAYOUT=$(CTS_DIR)/amasya_cts.odb $(PNR) -exit flow/forwarded_clock.tcl \
	    > $(CTS_DIR)/forwarded_$$corner.log 2>&1 || { tail -n 30 $(CTS_DIR)/forwarded_$$corner.log; exit 1; }; \
	  grep '^forwarded_clock:' $(CTS_DIR)/forwarded_$$corner.log; \
	done

# Global route and repair, decap, detailed route, antennas and fill, then
# the spare-cell map and the response port on extracted wires
route: $(ROUTED_DEF)

$(ROUTE_DIR)/amasya_routed.odb $(ROUTED_DEF) $(ROUTE_DIR)/amasya_routed.v $(ROUTE_DIR)/amasya_routed.spef $(ROUTE_DIR)/spare_cells.txt &: \
		$(CTS_DIR)/amasya_cts.odb $(ROUTE_SCRIPTS) $(CONSTRAINTS)
	mkdir -p $(ROUTE_DIR)
	TREE=$(CTS_DIR)/amasya_cts.odb RESULTS=$(ROUTE_DIR) THREADS=$(THREADS) $(PNR) -exit flow/route.tcl \
		> $(ROUTE_DIR)/route.log 2>&1 || (tail -n 30 $(ROUTE_DIR)/route.log; exit 1)
	grep -E '^(decap|route):' $(ROUTE_DIR)/route.log
	LAYOUT=$(ROUTE_DIR)/amasya_routed.odb MAP=$(ROUTE_DIR)/spare_cells.txt $(PNR) -exit flow/spare_map.tcl \
		> $(ROUTE_DIR)/spare_map.log 2>&1 || (tail -n 5 $(ROUTE_DIR)/spare_map.log; exit 1)
	grep '^spare_map:' $(ROUTE_DIR)/spare_map.log
	for corner in slow fast; do \
	  CORNER=$$corner SPEF=$(ROUTE_DIR)/amasya_routed.spef LAYOUT=$(ROUTE_DIR)/amasya_routed.odb $(PNR) -exit flow/forwarded_clock.tcl \
	    > $(ROUTE_DIR)/forwarded_$$corner.log 2>&1 || { tail -n 30 $(ROUTE_DIR)/forwarded_$$corner.log; exit 1; }; \
	  grep '^forwarded_clock:' $(ROUTE_DIR)/forwarded_$$corner.log; \
	done

# Pictures with the supplies hidden
cts-picture: $(CTS_DIR)/amasya_cts.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(CTS_DIR)/amasya_cts.png \
		$(OPENROAD) -exit flow/route_picture.tcl > $(CTS_DIR)/picture.log 2>&1

route-picture: $(ROUTED_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(ROUTE_DIR)/amasya_routed.png \
		$(OPENROAD) -exit flow/route_picture.tcl > $(ROUTE_DIR)/picture.log 2>&1
