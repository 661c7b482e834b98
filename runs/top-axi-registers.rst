Top after the AXI register change, and the ECO stage
====================================================

The mutants check of the top runs the testbench on the RTL as Yosys reads it.
With no mutant on, ``test=invalidation`` failed there (25 errors, a VMID
enabled over AXI read back as disabled from cycle 8541), while the same run
passed on the RTL in the simulator. The VMID enable register was written
through a part-select with a variable base, ``32 * write_index[2:0] + 8 * b``,
which Yosys turned into a signed offset that wrote byte 0 of VMID_ENABLE0
alone. The register is now written through constant part-selects, one for
each register and byte lane. With that change the same check, run at commit
a9effb9, passes the run with no mutant on; its mutant figures (22 of 30 and
12 of 20) then come from the testbench alone.

Synthesis of the top gives 30,665 cells, 161 fewer than before, and the top
was laid out again from synthesis on the same partitions. The flow's own
figures after routing at commit 68e005c:

.. list-table::
   :header-rows: 1

   * - top
     - setup SS (ps)
     - hold FF (ps)
     - overflow
     - DRC
     - area (um2)
   * - f5e93f0, before
     - +0.3
     - +9.3
     - 3 edges, none real
     - 0
     - 75,941
   * - 68e005c, after
     - +19.0
     - +9.2
     - 0 edges
     - 0
     - 75,923

The routed database then goes through an ECO stage (``flow/eco.tcl``), which
repairs setup to 8 ps and hold to 5 ps of slack on the extracted wires and
fills again. All three levels already meet both margins, so the stage left
timing, area and routing as they were. A trial on the top with a 25 ps setup
aim, outside the flow, made one round of repair and undid it for too little
gain, so the stage was seen to run its repair and to keep a database that it
cannot improve.

Flat timing of the assembled design on these layouts (``make flat-timing``,
the table in the flat timing record) gives setup +9.4 ps and hold +10.9 ps at
SS, and hold +8.5 ps at FF. Both SS figures now come from the ``ldret`` ports
(``u_ldret_band`` to ``ldret_out[74]``, ``ldret_in[34]`` to ``u_ldret_north``),
where they were +14.5 and +22.8 ps on paths inside ``u_coal0`` and the PMT
before. The
top's whole sign-off run on this layout is recorded separately.
