.PHONY: field-ladder-check

# the field is placed and drawn in the floorplan, and its rows take fill before detailed routing
$(TOP_DIR)/1_floorplan.stamp $(TOP_DIR)/9_detail_route.stamp: flow/zcull/revision_field.tcl
