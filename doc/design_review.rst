Estevan-WCE design review
=========================

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan and worked concrete cases through it.
Every finding below held for the plan as it then stood. The plan
(Estevan-WCE implementation plan) and the interface specification carry the
fixes. The last column names the testbench run (``+test=NAME``), model check
or flow run that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A partial write P closes line X while X waits for the close port. X still takes part in the compare, so a later full write W2 to X merges into X, X drains before P, and P's bytes overwrite W2's at the host.
     - serious
     - A line leaves the compare in the cycle its close is decided. The append hold applies to any full pending register, indexed by closed list.
     - run ``review`` (R1 sequence); Murphi L-stage model
   * - R2
     - A line with mask 0x0F0F drains as two TLPs. Its slot is freed with the first header, a miss reuses it, and the second TLP reads the new line's data.
     - serious
     - A slot is freed only when the header of the last TLP that uses it is pushed.
     - run ``review`` (holes while misses allocate every cycle); Murphi slot ownership invariant
   * - R3
     - 31 streams miss every cycle with a full table, so eviction takes the close port every cycle and a barrier on an idle stream never issues.
     - serious
     - A ready pending write and a line candidate alternate at the close port; a miss whose eviction loses waits one cycle.
     - run ``review`` (barrier latency bound); Murphi liveness check
   * - R4
     - The B0 pair bit is set while lines are queued, so a later write of the odd stream goes to the shared list and drains ahead of older data.
     - serious
     - The bit can change only while every slot is free; otherwise the write is ignored and flagged.
     - B0 run ``pair_config`` (``eco/b0/bench.patch``)
   * - R5
     - In B0, barrier B5 on the partner stream is accepted while B4 waits for stale lines, and drains ahead of them; a one-bit epoch wraps.
     - serious
     - In pair mode the pair shares one pending register and one closed list; a second barrier waits.
     - Murphi models with the pair bit set; B0 run ``ordering +pair``
   * - R6
     - B0 as first listed needs about 143 cells, leaving nothing for moved cells.
     - serious
     - One stream predecode with kept bit-0 lines, epoch bypass select registered in D, free sites and leaf fanout kept around the units that B0 touches.
     - B0 cell estimate on the A0 netlist; run ``b0_eco`` (100 cells added, none moved)
   * - R7
     - A PCIe-only reset loses complete writes in the FIFOs while later writes and a barrier of the same stream survive in the core.
     - serious
     - A PCIe reset also drops every buffered write in the core, and ``ing_ready`` stays low until the FIFOs are cleared.
     - run ``reset_pcie``
   * - R8
     - With a synchronized reset, a registered ``ing_ready`` stays high for two or three edges after ``rst_core_n`` falls, and credits returned just after ``rst_pcie_n`` rises are lost.
     - serious
     - ``ing_ready`` is cleared from the second synchronizer stage, one edge before the domain is cleared (see S2); the interface specification states the first cycle whose credits count.
     - runs ``reset_core`` and ``reset_pcie``
   * - R9
     - Lines that all hold holes split into two TLPs each, so at one miss per cycle the ingress stalls.
     - minor
     - The rate is one piece per core cycle out; the workload keeps within it.
     - runs ``workload`` and ``linklimited``
   * - R10
     - A line's mask is written one cycle after its append, and a drain that reads at once reads the old mask.
     - minor
     - The drain may read a slot only from the cycle after its append, by which time the mask write has landed.
     - run ``packing``; model unit test
   * - R11
     - The platform's ``fakeregfile_64x64`` model is single-ported and ORs writes.
     - minor
     - ``sram_64x64`` uses our own two-port, bit-masked model with the LEF's pins; read during write to one address returns X.
     - SRAM model unit test; gate-level runs use the same model
   * - R12
     - The B0 pair term in the epoch bypass select costs about 35 ps at SS, more than the 30 ps reserve.
     - minor
     - The bypass select is computed in D and registered.
     - loop slack in the run records for A0 and B0
   * - R13
     - Each SRAM clock pin is 25 fF, and one or two on a leaf push its slew over the 60 ps limit.
     - minor
     - Each SRAM clock pin gets its own buffer at the pin, attached at leaf depth.
     - sign-off clock slew check after the first clock tree
   * - R14
     - The area table left out the D and L data registers and assumed cells that the platform bars.
     - minor
     - Write pipeline row added, cell set stated, outline from the first synthesis.
     - first synthesis count in the run records
   * - R15
     - The clock-gate enable of the D and L data registers is the pipeline advance, which comes from the loop.
     - minor
     - The gating check is reported with the loop paths.
     - loop slack records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Line A of stream 3 closes idle but waits for the port; in the next cycle stream 3 writes all of A again, which misses and is full at once. With full lines ahead of idle ones, the new A is appended first and host memory ends with the old data. A partial write to A fails alike.
     - serious
     - The close port appends the oldest (allocation order) closing line that is not held, whatever its reason, and a pending write's marking covers every line of its list that is closing when it arrives.
     - run ``ordering`` (idle A rewritten whole, and with a partial write); Murphi L-stage model
   * - S2
     - Asynchronously asserted reset synchronizers reach state that survives the reset (the credit counts, the engine that samples ``ing_ready``) at an arbitrary point of the cycle.
     - serious
     - Assertion is synchronized too; ``ing_ready`` and the read return are cleared from a register one edge before the domain; no timing exception remains.
     - runs ``reset_core`` and ``reset_pcie``; sign-off crossing check
   * - S3
     - Sustained full-line traffic on one stream keeps the port busy with full lines, so an idle line of another stream never closes.
     - serious
     - Full and idle lines share one class, served oldest first.
     - run ``ordering`` (idle line under full-line traffic, bounded latency)
   * - S4
     - A write with no dword enabled takes a slot that the drain never frees, since it pushes no header.
     - serious
     - An empty write without the barrier flag is dropped in D and flagged. An empty barrier takes no slot and only orders its stream.
     - run ``ordering`` (empty barrier, empty write and ``ERR_STATUS``)
   * - S5
     - In B0 pair mode, full lines 0x1000 of stream 4 and 0x1040 of stream 5 share a list and would be packed into one TLP.
     - serious
     - Each slot stores stream bit 0 in A0, and the continue test compares it.
     - run ``packing`` (A0 continue rule); B0 run ``packing +pair``

Speed grade
-----------

These cases were raised against the plan for the 1 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - An RTL or flow change made for 1 GHz rebuilds the released 900 MHz part differently.
     - serious
     - Both grades build from one RTL and one set of layout settings, and a grade's own settings live in its own file. A change to the shared sources is laid out, given its B0 ECO and taken through sign-off at both grades, as the line table's miss rule and the loop margin were (the 1 GHz B0's ``equiv`` check stays open as a tool item; README, Status).
     - ``make rebuild-check`` held the 900 MHz part to release 1.1's hashes up to commit 95ee0c2 (runs rebuild_900 and handoff_r7); runs mend_r1 and mend_r2 at both grades
   * - G2
     - B0 fails at 1 GHz once A0 is routed, and the routed A0 can't be given back.
     - serious
     - A0 keeps 30 ps of loop slack and free sites and leaf fanout around the units that B0 touches, and the scripted ECO runs on each candidate A0 before it is taken.
     - the flow's loop margin of 45 ps; run mend_r2 (ECO on the 1 GHz A0: 108 cells added, 1 moved, loop 53.5 ps; at 900 MHz 113 added, none moved, loop 51.4 ps, run record_r3)
   * - G3
     - The 1 GHz synthesis grows past 52% of the same core, so the floorplan check can't pass.
     - moderate
     - The grade gains its speed after synthesis (thresholds, placement, sizing), and synthesis stays in the band.
     - ``make check-floorplan GRADE=1ghz`` (51.9%); run grade_r1
   * - G4
     - Chains hold 500 flops with 22 free places, so flops added for the loop stop the scan order.
     - moderate
     - Chains may take up to 600 flops, with 32 chains and their ports kept.
     - floorplan check (32 chains of at most 600); ``make scan-sim GRADE=1ghz``; B0 chain 23 at 501
   * - G5
     - Clock skew is spent on the loop, whose worst paths start and end on the same table and age registers.
     - minor
     - Skew is scheduled only for paths between different registers, within the port-register limit of 30 ps.
     - run grade_r1 (no skew scheduled, since no class fails)
   * - G6
     - The project's own checks run the 1 GHz grade at 1.111 ns.
     - serious
     - Every testbench, scan, X and B0 run of the grade takes its period from the grade.
     - ``make ... GRADE=1ghz`` (bench, scan-sim, xcheck, reset-seeds, b0-traces); sign-off's bench at the design description's 1.0 ns

