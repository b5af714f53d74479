Partition electrical repair, first attempt
==========================================

A trial on top of route-1 (commit ``6ab4819`` plus uncommitted flow changes, reverted after the
run). The sign-off run of route-1 had failed ``electrical`` on 56 slew misses and 42 ports with no
buffer. Three changes were tried together:

- ``buffer_ports`` with ``sg13g2_buf_4`` before global placement, ``insert_buffer`` on
  ``scan_en`` and ``test_mode`` (which ``buffer_ports`` skips under case analysis), and buffers on
  the scan ports in the stitch stage. ``clk`` stays unbuffered.
- Design repair aiming 45% under every slew limit, because the sign-off slews of the failing
  pins were 1.29 to 1.83 times the global-route estimate.
- Metal3 adjustment lowered to 0.1, because the 329 extra buffers crowded the SRAM channel mouths
  and global routing overflowed four times at 0.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - this attempt
   * - Ports with no buffer
     - 42
     - 0
   * - Slew misses at the slow corner
     - 56, worst 1.183 ns
     - 49, worst 2.555 ns (``u_half0/place4550/A``)
   * - Slew misses at the typical corner
     - 0
     - 21, worst 1.507 ns
   * - Capacitance misses
     - 0
     - at every corner, worst 403 fF against 300 fF (``u_half0/write_address[0]``)
   * - Setup at sign-off (ns)
     - +0.082
     - +0.023
   * - Hold at sign-off, fast (ns)
     - +0.036
     - +0.045
   * - Overflow, router markers
     - 0, 0
     - 0, 0

The port buffers worked, and the long read-data nets of route-1 were repaired. But every reroute
and antenna repair left other long nets behind, such as ``write_address[0]`` whose repair buffer
sits about 310 um from its driver. A second repair after antenna repair stopped on congestion in
the incremental route. The changes were reverted, so the committed flow gives route-1. Next time
the port buffering can stay as tried, and the slew repair must come after the last reroute, or
the channel mouths must leave room for the buffers.
