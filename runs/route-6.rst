route-6: first layouts with gated SRAM clocks
=============================================

Run ``route-6`` took release 2.0 through the flow twice, first on the RTL of
commit ``300c3b6`` (SRAM clock gates and the new ``ID`` only) with the SRAM
clock branches and scan output gates of commit ``d312cde``, then on commit
``d20e8da``, whose RTL also read one delay bank per sample and gave every SRAM
its own address, write-enable and write-data registers.

The branch builder found each SRAM's gate from its pin and built tap, feed
buffer, gate, driver buffer and pin. The first layout met every target that
sign-off's timing and layout checks judge (14 checks passed, setup +29.1 ps
and hold +9.5 ps at FF in the flow's own report) with the SRAM pins 57.5 to
63.8 ps ahead of the flip-flops at SS and 31.1 to 39.5 ps at FF. Three things
stopped it:

- The overflow check after global route failed in both layouts: two, then
  three gcell edges one track over on M6, beside the pin edges of the SRAMs,
  where M6 is the only horizontal layer (M1 to M4 are blocked by the
  macros). The full detailed route of the first layout closed with no
  violation.
- The logic took 10.87 mW at the workload, against the goal of 10.5 mW. The
  tree builder made 427 buffers for ``clk_core`` against 258 in release 1.1.
- With a write-data register for each energy bank, the synthesized cells
  took 5,723.7 um2 and the starting utilization came to 57.19%, outside
  56% +/- 1 point in the fixed outline.

.. code-block:: text

   check_targets: utilization FAIL 57.19% (target 56.0%, tolerance 1.0 points)
   overflow: [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

The four energy banks share one write-data register again (commit
``22715ce``). Their writes come on 0.2% of the edges, so an idle bank's data
pins change 96 times in the workload run, while the copies cost 384
flip-flops. Each bank keeps its own address and write enable. The delay banks
keep one write-data register each, because an idle delay bank saw its data
pins change 2,929 times in the same run. The overflow and the logic power
went on to runs ``route-7`` and ``route-8``.
