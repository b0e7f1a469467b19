# ============================================================================
# release_2_2.txt    metal change list of release 2.2
# ============================================================================

# ID revision
revision 16'h0002

# Error response to a write to a read-only register, from spare group g73
# The pslverr register takes !address_listed in the setup phase, through
# rebuffer8367 on net8358. Its new input is that term OR pwrite AND a
# read-only offset. The read-only offsets are decoded from the read select
# register's inputs (ID 1, STATUS 2, SNAPSHOT_COUNT 8, STRIPE_COUNT 9,
# ERROR_COUNT 10 of the values 0 to 10):
# read_only = select[3] | !select[2] & (select[1] ^ select[0]).
create eco_ro_low_equal
net u_regs._0331_       spare_g73_xnor2_0/A
net u_regs._0326_       spare_g73_xnor2_0/B
net eco_ro_low_equal    spare_g73_xnor2_0/Y

create eco_ro_low
net u_regs._0332_       spare_g73_nor2_0/A
net eco_ro_low_equal    spare_g73_nor2_0/B
net eco_ro_low          spare_g73_nor2_0/Y

create eco_ro_write_n
net u_regs._0308_       spare_g73_o21ai_0/A1
net eco_ro_low          spare_g73_o21ai_0/A2
net net117              spare_g73_o21ai_0/B1
net eco_ro_write_n      spare_g73_o21ai_0/Y

create eco_address_listed
net net8358             spare_g73_inv_0/A
net eco_address_listed  spare_g73_inv_0/Y

create eco_pslverr_next
net eco_address_listed  spare_g73_nand2_0/A
net eco_ro_write_n      spare_g73_nand2_0/B
net eco_pslverr_next    spare_g73_nand2_0/Y
net eco_pslverr_next    u_regs.pslverr$_DFFE_PN0P_/D

# Hold with the fill at the fast corner and cell library 0.1.4
# The two scan stitch paths that miss take a spare buffer ahead of their SCD
# pin. fe_col[0] takes the nearest, group g72's. Near next[19] of lane 1,
# each group's buffer is the only free one within 200 um of some logic
# cell, so that path takes group g61's, 463 um away, the nearest whose use
# keeps every logic cell within 200 um of a free buffer.
create eco_scan_fe_col_0
net _1532_                                  spare_g72_buf_0/A
net eco_scan_fe_col_0                       spare_g72_buf_0/X
net eco_scan_fe_col_0                       u_seq.fe_col[0]$_DFF_PN0_/SCD

create eco_scan_cov_next_19
net u_expn.g_lane[1].u_cov.first[19]        spare_g61_buf_0/A
net eco_scan_cov_next_19                    spare_g61_buf_0/X
net eco_scan_cov_next_19                    u_expn.g_lane[1].u_cov.next[19]$_DFFE_PP_/SCD
