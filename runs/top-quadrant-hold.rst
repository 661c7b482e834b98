Top at LANES = 8
================

With the smaller coalescer (50,389 cells, die 68.6 x 187.2 um, aspect 2.753
derived from its area) the top's global route failed over 9% of the die::

    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 300% near (187.0, 247.4) um.
    srcs: net:q2_req_vpn[131] net:q2_req_vpn[80] net:q2_rsp_ppn[43]

Hold repair after the tree had put buffers on quadrant port nets whose port
lies on the coalescer pin (hold9121 on q2_req_vpn[131]), and each of those
buffers went into the band, so its wires crossed the coalescer, where only
M7 is free and M7 runs north to south. The 2,286 port nets that abut a
partition pin are now marked dont_touch at placement. The next route had no
quadrant net in its congestion report, and 15 ldret_out nets still jog at the
south edge::

    net:ldret_out[6]    bbox = (91.2000, 0.0000) - (91.7700, 0.5700) on Layer -

Their drivers stand in their own column above tlb_banks (rebuffer6625 at
x = 92.448 um for the pin at 92.496 um), M7 has no obstruction or strap over
tlb_banks, and the adjustment on M7 is 0, so the cause is not yet found. The
route stage stops there with GRT-0116.

The floorplan check also failed after the change (band-side pin parked of
u_coal1 and u_coal3 faces no rows). The lower end of the 30 um band-side pin
window reached the halo above tlb_banks, so the window is now 27 um.

The coalescer's own tree at LANES = 8 is 279 ps, so the common insertion
target is lowered from 360 to 280 ps, which takes about 8 ps of derate off
the tlb_banks input paths.
