# ============================================================================
# misses.csv   Acceptance run, positions that missed
# ============================================================================
# Written by acam_acceptance --merge, do not edit.
position,u,v,band,source,frequency_hz,level_dbfs,distance,cause
