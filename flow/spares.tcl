# Settings of release 1.3, read after the grade's (flow/spares.mk): release
# 1.2's layout again with clusters of spare cells for metal-only changes.

# spare clusters
# one list for each row of a cluster, from its lowest row up.  The plan's
# single tielo and tiehi are two of each, because a cluster has 29 tied
# inputs and a tie cell drives at most 8 (the cells' fanout limit).
set spare_cells {
    {sg13g2_sdfrbpq_1 sg13g2_tiehi}
    {sg13g2_sdfrbpq_1 sg13g2_tielo}
    {sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_tielo}
    {sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_tiehi}
    {sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_antennanp sg13g2_antennanp}
}
set spare_pitch 250.0
# a cluster moves at most this many steps of ten sites or one row from its
# grid point, enough to clear the FIFO's halo and pin channel and to reach
# past the west ends of banks 3 and 4, but not out of any other bank
set spare_search 18
set spare_config_clusters 3

# spare check
# the clusters that the grid gives with this floorplan, the reach from a
# logic cell outside the pin channels to a complete cluster, and a
# cluster's largest extent
set spare_cluster_count 32
set spare_reach 250.0
set spare_span 20.0
