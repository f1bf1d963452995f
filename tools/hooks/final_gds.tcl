# Stream out with the place-and-route tool's own writer
# The SRAMs' empty bit-cell placeholders have no layout of their own.
write_gds -tech $::env(LAYER_MAP) -cells $::env(CELL_GDS) \
    -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    $::env(STAGE_DIR)/lapidary_fxap.gds
