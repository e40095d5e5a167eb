# Release 1.5 in spare cells: STATUS[5] SMP_GAP and ID revision 0x02 (plan section "Release 1.5").
# Each row joins one pin to a net. Nets named metal_* are new; the others are nets of the release 1.4 netlist,
# whose function the plan's section records. A spare's input that no row names stays on its cluster's tie net.

# SAMPLE GAP FLAG
# Cluster c1_r5 sits beside RUN, the sample port register's reach and the register file's write decode.
# next = !(rst | !(run & !sample) & (!flag | clear)), clear = status_write & wdata[5]. The flop holds the flag,
# so that its QN is the complement.
set metal_rows {
    spare_c1_r5_nand0 A  _2704_                      {RUN}
    spare_c1_r5_nand0 B  u_input._0351_              {no sample taken, sample_valid QN}
    spare_c1_r5_nand0 Y  metal_smp_gap_set_n         {}
    spare_c1_r5_nand1 A  _3158_                      {STATUS write in EXEC}
    spare_c1_r5_nand1 B  _2251_                      {wdata[5]}
    spare_c1_r5_nand1 Y  metal_smp_gap_clear_n       {}
    spare_c1_r5_inv0  A  metal_smp_gap_n             {}
    spare_c1_r5_inv0  Y  metal_smp_gap              {}
    spare_c1_r5_nand2 A  metal_smp_gap               {}
    spare_c1_r5_nand2 B  metal_smp_gap_clear_n       {}
    spare_c1_r5_nand2 Y  metal_smp_gap_lost          {}
    spare_c1_r5_aoi0  A1 u_cfar._02640_              {clk_smp reset}
    spare_c1_r5_aoi0  A2 u_cfar._02640_              {}
    spare_c1_r5_aoi0  B1 metal_smp_gap_set_n         {}
    spare_c1_r5_aoi0  B2 metal_smp_gap_lost          {}
    spare_c1_r5_aoi0  Y  metal_smp_gap_next          {}
    spare_c1_r5_dff0  D  metal_smp_gap_next          {}
    spare_c1_r5_dff0  QN metal_smp_gap_n             {}
}

# STATUS READ
# The flag joins held_rdata[5] through the AND leg of its load gate (_3715_), which only the surface load uses:
# (load_surface | read) & (surface_data[5] | read) equals load_surface & surface_data[5] | read. The read
# multiplexer's path into the B pin stays as it is. The address decode is west and the access state east, so
# flag & (address == STATUS) crosses on the west cluster's buffer.
lappend metal_rows {*}{
    spare_c1_r5_nor0  A  metal_smp_gap_n             {}
    spare_c1_r5_nor0  B  _1759_                      {address is not STATUS}
    spare_c1_r5_nor0  Y  metal_smp_gap_status        {}
    spare_c1_r5_buf0  A  metal_smp_gap_status        {}
    spare_c1_r5_buf0  Y  metal_smp_gap_status_east   {}
    spare_c6_r5_oai0  A1 metal_smp_gap_status_east   {}
    spare_c6_r5_oai0  A2 metal_smp_gap_status_east   {}
    spare_c6_r5_oai0  B1 _1622_                      {EXEC}
    spare_c6_r5_oai0  B2 _1622_                      {}
    spare_c6_r5_oai0  Y  metal_smp_gap_exec_n        {}
    spare_c6_r5_inv2  A  metal_smp_gap_exec_n        {}
    spare_c6_r5_inv2  Y  metal_smp_gap_exec          {}
    spare_c6_r5_oai1  A1 metal_smp_gap_exec          {}
    spare_c6_r5_oai1  A2 metal_smp_gap_exec          {}
    spare_c6_r5_oai1  B1 _0594_                      {read access, access_we QN}
    spare_c6_r5_oai1  B2 _0594_                      {}
    spare_c6_r5_oai1  Y  metal_smp_gap_read_n        {}
    spare_c6_r5_inv1  A  _1921_                      {surface load}
    spare_c6_r5_inv1  Y  metal_surface_load_n        {}
    spare_c6_r5_nand0 A  metal_surface_load_n        {}
    spare_c6_r5_nand0 B  metal_smp_gap_read_n        {}
    spare_c6_r5_nand0 Y  metal_held_rdata5_load      {}
    _3715_            A1 metal_held_rdata5_load      {was _1921_}
    spare_c6_r5_nand1 A  u_power._03080_             {surface_data[5] QN}
    spare_c6_r5_nand1 B  metal_smp_gap_read_n        {}
    spare_c6_r5_nand1 Y  metal_held_rdata5_data      {}
    _3715_            A2 metal_held_rdata5_data      {was surface_data[5], _1833_}
}

# ID REVISION 0x02
# Both joins sit at the load gates' outputs, ahead of the D pins, on a term the netlist already has:
# !(read in EXEC at address 0), _1933_. Bit 8 is ANDed with it and bit 9 ORed. The address-0 leg of bit 8 and
# the term of bit 9 run on nets with M6 and M7 wiring (_1787_, _1855_), which a cut would route anew.
lappend metal_rows {*}{
    spare_c2_r5_nand0 A  _1848_                      {held_rdata[8] next}
    spare_c2_r5_nand0 B  _1933_                      {!(ID read in EXEC)}
    spare_c2_r5_nand0 Y  metal_held_rdata8_n         {}
    spare_c2_r5_inv0  A  metal_held_rdata8_n         {}
    spare_c2_r5_inv0  Y  metal_held_rdata8           {}
    {u_regs.held_rdata[8]$_DFFE_PP_} D metal_held_rdata8 {was _1848_}
    spare_c2_r5_buf0  A  _1933_                      {}
    spare_c2_r5_buf0  Y  metal_id_read_east_n        {}
    spare_c6_r5_inv0  A  _1857_                      {held_rdata[9] next}
    spare_c6_r5_inv0  Y  metal_held_rdata9_n         {}
    spare_c6_r5_nand2 A  metal_held_rdata9_n         {}
    spare_c6_r5_nand2 B  metal_id_read_east_n        {}
    spare_c6_r5_nand2 Y  metal_held_rdata9           {}
    {u_regs.held_rdata[9]$_DFFE_PP_} D metal_held_rdata9 {was _1857_}
}

# The spare flop that holds the flag, which joins the nearest clk_smp scan chain, and the inverter pair between its
# QN and the next flop's scan input: without it that hop had 6.8 ps of hold at FF in the stage's own timing.
set metal_flop spare_c1_r5_dff0
set metal_scan_delay {spare_c1_r5_inv1 spare_c1_r5_inv2}
