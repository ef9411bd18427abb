First synthesis and the window depth
====================================

The partition was synthesized at three window depths with the ASAP7 RVT libraries at
SS, flat, with ``dfflibmap`` and ``abc``. The window's per-PSN state is most of the
partition, so the count scales with the depth.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - cells
     - flops
     - clock gates
   * - 128
     - 25,096
     - 11,245
     - 267
   * - 256
     - 37,814
     - 18,817
     - 523
   * - 512
     - 63,589
     - 33,941
     - 1,035

128 comes nearest the 27,000 cells that the requirements estimate, so it is the
partition's depth. It bounds the gets in flight per port, which the fetch-ahead of at
most 56 lines keeps well inside. The flow's own synthesis script, which maps for delay
and buffers, gives 52,243 cells at 256 and 35,308 at 128 (``make synth-port``).

The top's own logic, with the partitions as black boxes, mapped to 135,919 cells in its
first version against the requirements' estimate of 20,000 and the plan's 40,000. The
flops alone were 36,035, and the flops' inverted outputs added about 30,000 inverters.
The rework removed the generation table (ring order bounds every re-grant, and only old
requests read the metadata macro), shared one load bus across all staging lines,
launched the link beats straight from the staging selects, and stored inverted data in
registers that feed flops or pins. It maps to 64,745 cells, and the flow's synthesis of
the same RTL gives 65,914 (``make synth-top``). The 16,384 staging flops and their beat
selects take about 26,000 of these. The count stays above the specification's bar of
60,000 (1.5 times the planned 40,000), and is listed as open.
