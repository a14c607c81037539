# ============================================================================
# cell_padding.tcl : padding on AO masters with crowded input pins
# ============================================================================

# AO222x2 and AO32x1 place five or six input pins over three M2 tracks.
# In run R6 they carried 14.6% of the M2 end-of-line keep-out markers on
# 2.2% of the cell area. One free site on each side gives the router room
# for the via landings. The setting is made in every session that
# legalizes, since it is not kept in the database.
set_placement_padding -masters {AO222x2_ASAP7_75t_* AO32x1_ASAP7_75t_*} -left 1 -right 1
