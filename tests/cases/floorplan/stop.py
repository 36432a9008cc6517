# ============================================================================
# stop.py   Ends nextpnr after the floorplan script
# ============================================================================
# Run as a second --pre-place script, so the floorplan check runs alone.

raise SystemExit(0)
