Flat timing of the top with its slices
======================================

The top's own timing sees each slice through its Liberty view. Flat timing
reads the top's routed netlist with the slice's routed netlist in place of
all eight ``gen_slice[k].u_slice`` instances, so that paths are timed from
register to register across the slice edges, and the clock is traced from the
``clk_core`` port down to every flop and SRAM of every slice.

Method
------

Parasitics come from the two routed databases. ``flow/common/extract.tcl``
reads one database, extracts it with the platform's ``rcx_patterns.rules``
and writes its SPEF, and with it a netlist without taps and fillers, so that
netlist and parasitics always come from the same layout.

``flow/common/flat_timing.tcl`` then runs once for each mode and corner, with
that corner's cell libraries and the SRAMs' typical view alone:

#. The slice and top netlists are read and linked as ``mtc_top``. The run
   stops if the top does not hold exactly eight linked ``mtc_slice``
   instances.
#. The top's SPEF is read as it is, and the slice's SPEF once for each
   instance with ``read_spef -path``.
#. The top's constraints for the mode are read after the parasitics, with the
   clock tree taken as built and the clocks propagated, so that the port
   budgets count from the extracted mean clock arrival. Reading the top's
   SPEF again after the constraints, which set the output loads, changed no
   slack.

The session fails, and the make target with it, when an input is missing,
when less than 99.9% of the loaded drivers of any instance or of the spine
have parasitics (``FLAT_MIN_ANNOTATED``), or when any figure or table cell of
the report has no value. Drivers that drive nothing (unused full-adder
carries, spare tie cells and the tag SRAMs' ``rd_out[27]``, 146 in each slice
and 25 in the spine) have no wire and are left out of the count.

The report of each session holds the following figures:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - figure
     - meaning
   * - setup WNS, TNS
     - worst and total negative setup slack of the whole design
   * - hold WNS
     - worst hold slack of the whole design
   * - unconstrained
     - endpoints that the constraints do not time (``check_setup``)
   * - sinks
     - flop and SRAM clock pins on ``clk_core`` inside the instance
   * - insertion min, mean, max
     - late rising-edge arrival at those pins from the ``clk_core`` port,
       with the 5% derate
   * - into, out
     - worst slack of the paths that enter the instance through one of its
       input pins, or leave it through an output pin
   * - within
     - worst slack of the paths that start and end at registers, SRAMs or
       clock gates of the instance

The spine is everything outside the slices, its ports included. Paths into
the spine are those that leave a slice and end in the spine or at a top
output, and paths out of it start in the spine or at a top input and enter
a slice.

Running
-------

The make include ``tools/flat.mk`` holds the targets:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - ``flat-extract``
     - SPEF and netlist of both levels in ``FLAT_OUT/parasitics``
   * - ``flat-func-SS`` and the other three sessions
     - one session, shown as ``FLAT_OUT/MODE_CORNER/flat.txt``
   * - ``flat-timing``
     - all four sessions and ``FLAT_OUT/flat.txt``, their tables side by side

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variable
     - default
   * - ``FLAT_OUT``
     - ``build/flat``
   * - ``FLAT_SLICE_DB``
     - ``$(SLICE_OUT)/routed.odb``
   * - ``FLAT_TOP_DB``
     - ``$(TOP_OUT)/routed.odb``
   * - ``FLAT_MIN_ANNOTATED``
     - 99.9 (percent of loaded drivers)
   * - ``FLAT_CMD``
     - the place-and-route tool, which times the flat design; OpenSTA runs the
       same script

Each session folder holds ``flat.txt`` and the same figures as
``summary.csv`` and ``instances.csv``, the five worst setup and hold paths
(``paths.rpt``), the unconstrained endpoints and the drivers left without
parasitics. The tool that runs each step is named in ``tools/README.rst``.

Development run
---------------

The run paired the slice layout ``build/mtc_slice_b3`` (routed at 05:08,
no router violations) with the top of ``build/mtc_top_flow/timed`` (routed at
04:23). The top is not cleanly routed: its detailed routing was stopped at
23 minutes with 32,309 violations, and extraction warned of metal that touches
another net. The top was also laid out against the slice views of 03:32, not
against this slice layout. The ports are the same, so the flat design links,
but the top's wires end where the earlier abstract had its pins. The numbers
below therefore describe the method more than the design.

.. code-block:: text

   make FLAT_OUT=build/h3 FLAT_SLICE_DB=build/mtc_slice_b3/routed.odb \
     FLAT_TOP_DB=build/mtc_top_flow/timed/routed.odb flat-timing

The flat design has 496,859 leaf cells. Extraction took 2.5 s for the slice
and 17 s for the top (2.0 GB). Each session took 16 to 23 s on four threads
over two runs, with a peak of 2.8 GB, and every loaded driver had its
parasitics (47,200 in each slice and 128,058 in the spine).

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - unconstrained
     - time (s)
     - memory (MB)
   * - func SS
     - -425.3
     - -49,426.9
     - +17.2
     - 31
     - 20
     - 2,769
   * - func FF
     - -165.3
     - -1,039.3
     - -15.7
     - 31
     - 23
     - 2,769
   * - shift SS
     - -41.8
     - -52.4
     - +17.2
     - 31
     - 21
     - 2,763
   * - shift FF
     - +187.2
     - 0.0
     - -15.7
     - 31
     - 21
     - 2,764

Insertion and slack by instance in the functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - instance
     - SS insertion min / mean / max
     - SS setup in / out / within
     - FF insertion min / mean / max
     - FF hold in / out / within
   * - ``gen_slice[0]``
     - 583.8 / 609.2 / 635.7
     - +47.4 / +6.6 / -1.3
     - 416.6 / 430.9 / 449.2
     - +21.7 / +76.0 / +5.6
   * - ``gen_slice[1]``
     - 583.9 / 609.3 / 635.8
     - +2.8 / +5.3 / -1.3
     - 416.6 / 430.8 / 449.2
     - +54.9 / +82.3 / +5.6
   * - ``gen_slice[2]``
     - 582.1 / 607.5 / 634.0
     - +102.9 / -86.3 / -1.3
     - 415.4 / 429.7 / 448.1
     - -15.7 / +57.5 / +5.6
   * - ``gen_slice[3]``
     - 581.6 / 607.0 / 633.5
     - +86.0 / -29.5 / -1.3
     - 414.9 / 429.1 / 447.5
     - +17.9 / +44.9 / +5.6
   * - ``gen_slice[4]``
     - 558.0 / 583.4 / 609.9
     - +74.9 / +8.7 / -1.3
     - 396.8 / 411.1 / 429.4
     - +33.6 / +37.4 / +5.6
   * - ``gen_slice[5]``
     - 561.3 / 586.7 / 613.2
     - +38.9 / -21.3 / -1.3
     - 400.5 / 414.8 / 433.2
     - +15.5 / +34.1 / +5.6
   * - ``gen_slice[6]``
     - 557.0 / 582.4 / 608.9
     - +112.4 / -42.3 / -1.3
     - 396.1 / 410.3 / 428.7
     - -1.2 / +53.0 / +5.6
   * - ``gen_slice[7]``
     - 556.3 / 581.7 / 608.2
     - -25.5 / -59.7 / -1.3
     - 395.6 / 409.9 / 428.2
     - +11.6 / +56.7 / +5.6
   * - spine
     - 543.1 / 580.5 / 640.4
     - -86.3 / -25.5 / -425.3
     - 367.6 / 395.8 / 438.2
     - +34.1 / -15.7 / +0.7

Each slice has 14,467 sinks (14,457 flops and 10 SRAMs) and the spine 15,690.
The latest sink is a spine flop at 640.4 ps, within the 650 ps insertion
limit. Hold in the shift mode equals that of the functional mode at both
corners, and setup there has 6.6 ns or more of slack across every slice edge.

Release layout run
------------------

``make flat-timing`` on the final layouts of commit 45055dc (slice of
9ddbae6, top after its ECO stage), four sessions of one mode and corner on
two threads each, 19 to 20 s and 2.9 GB a session. Each session passed the
script's limit of 99.9% of loaded drivers with parasitics.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - unconstrained
   * - func SS
     - -64.8
     - -1,338.3
     - -3.6
     - 31
   * - func FF
     - +88.2
     - 0.0
     - +4.0
     - 31
   * - shift SS
     - +75.0
     - 0.0
     - -3.6
     - 31
   * - shift FF
     - +333.9
     - 0.0
     - +4.0
     - 31

Insertion and slack by instance in the functional mode, in ps. The shift
mode has the same insertion and hold; its setup has over 6.5 ns of slack on
every slice edge.

.. list-table::
   :header-rows: 1

   * - instance
     - SS insertion min / mean / max
     - SS setup in / out / within
     - FF insertion min / mean / max
     - FF hold in / out / within
   * - ``gen_slice[0]``
     - 529.4 / 545.3 / 572.3
     - +64.4 / +38.4 / -6.7
     - 374.3 / 391.5 / 415.0
     - +51.3 / +43.9 / +5.9
   * - ``gen_slice[1]``
     - 529.0 / 544.9 / 572.0
     - +58.3 / +0.2 / -6.7
     - 374.0 / 391.1 / 414.7
     - +78.7 / +35.8 / +5.9
   * - ``gen_slice[2]``
     - 522.3 / 538.2 / 565.3
     - +54.6 / +33.1 / -6.7
     - 366.5 / 383.7 / 407.2
     - +18.3 / +59.0 / +5.9
   * - ``gen_slice[3]``
     - 522.6 / 538.5 / 565.5
     - +59.8 / +21.5 / -6.7
     - 366.7 / 383.8 / 407.4
     - +32.6 / +35.3 / +5.9
   * - ``gen_slice[4]``
     - 497.0 / 512.9 / 539.9
     - +81.8 / +48.9 / -6.7
     - 345.7 / 362.8 / 386.4
     - +55.5 / +36.0 / +5.9
   * - ``gen_slice[5]``
     - 495.0 / 510.9 / 538.0
     - +52.2 / +107.8 / -6.7
     - 344.0 / 361.1 / 384.7
     - +41.4 / +33.1 / +5.9
   * - ``gen_slice[6]``
     - 495.0 / 510.8 / 537.9
     - +39.0 / +69.4 / -6.7
     - 345.4 / 362.6 / 386.1
     - +22.1 / +62.6 / +5.9
   * - ``gen_slice[7]``
     - 493.0 / 508.9 / 535.9
     - +12.4 / +73.5 / -6.7
     - 343.8 / 361.0 / 384.5
     - +34.0 / +41.3 / +5.9
   * - spine
     - 506.9 / 536.6 / 568.7
     - +0.2 / +12.4 / -64.8
     - 332.2 / 367.8 / 399.0
     - +33.1 / +18.3 / +4.0

Each slice has 14,467 sinks and the spine 15,722. The latest sink is a flop
of ``gen_slice[0]`` at 572.3 ps, within the 650 ps limit and the 620 ps
layout budget. Skew is 79.3 ps across the block (limit 120 ps) and 43.0 ps
within a slice (limit 60 ps). At SS the spine's own paths miss by up to
64.8 ps, as in the top's sign-off, and inside the slices setup reads
-6.7 ps where the slice alone passes; hold inside the spine reads -3.6 ps at
SS. Across the slice edges setup and hold are met at both corners, the
least being +0.2 ps of setup out of ``gen_slice[1]`` and +18.3 ps of hold
into ``gen_slice[2]``.

Layout of a5bc103
-----------------

``make flat-timing`` on the final layouts of a5bc103 (the clock port's first
buffer at the pin, M9 straps of 2 um), four sessions on four threads, 19 to
26 s and 2.9 GB a session.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - unconstrained
   * - func SS
     - -77.0
     - -8,107.3
     - +8.2
     - 31
   * - func FF
     - +78.0
     - 0.0
     - -14.0
     - 31
   * - shift SS
     - -15.6
     - -29.8
     - +8.2
     - 31
   * - shift FF
     - +303.8
     - 0.0
     - -14.0
     - 31

The latest sink is a spine flop at 622.4 ps, within the 650 ps limit and
2.4 ps over the 620 ps layout budget, 50.1 ps later than at 45055dc: the
trunk has one stage more, and the upper pairs' slice pins come about 30 ps
after the lower pairs' (run record Top: clock port driver, trunk layers and
the upper supply straps). Skew is 95.4 ps across the block and 43.0 ps
within a slice. At SS setup misses on paths into ``gen_slice[0]`` by
53.1 ps and into ``gen_slice[7]`` by 38.1 ps, and out of ``gen_slice[2]`` and
``gen_slice[3]`` by 15.7 and 12.0 ps; the shift mode's -15.6 ps is a path
inside the spine. At FF hold misses by 14.0 ps inside the spine, and across
the slice edges it is met, the least +6.5 ps into ``gen_slice[2]``. These
paths were not traced further.

Layout of dc2c113
-----------------

``make flat-timing`` on the layouts of dc2c113 (the ECO's repair on
extracted wires, and no pad buffers on the mid station's return lane gates),
four sessions on four threads, 16 to 18 s and 2.9 GB a session.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - unconstrained
   * - func SS
     - -65.8
     - -2,929.9
     - +18.4
     - 31
   * - func FF
     - +79.0
     - 0.0
     - +5.5
     - 31
   * - shift SS
     - -7.4
     - -8.0
     - +18.4
     - 31
   * - shift FF
     - +304.7
     - 0.0
     - +5.5
     - 31

Insertion is 622.4 ps as before. Skew across the block is 111.6 ps (limit
120), up from 95.4 ps, since the unpadded mid station lanes now hold the
spine's earliest sinks (510.8 ps); within a slice it is 42.9 ps. Hold is met
everywhere: across the slice edges the least is +5.5 ps into ``gen_slice[2]``
at FF, and inside the spine +5.7 ps. At SS setup misses on paths into
``gen_slice[0]`` by 51.6 ps and into ``gen_slice[7]`` by 38.1 ps, out of
``gen_slice[2]`` by 15.5 ps, inside the slices by 6.7 ps (the slice view's
own paths under the top's clock, the minimum period item of the top's
sign-off) and inside the spine by 65.8 ps, the top's sign-off paths.

Layout of 2cac5fd
-----------------

``make flat-timing`` on the layouts of 2cac5fd (the top's M8 straps every
20 um, which rebuilt the top from its floorplan; the slice is that of
83488cb), four sessions, 30 to 35 s and 2.9 GB a session.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - unconstrained
   * - func SS
     - -48.5
     - -2,827.0
     - +14.2
     - 31
   * - func FF
     - +90.8
     - 0.0
     - -5.8
     - 31
   * - shift SS
     - +107.7
     - 0.0
     - +14.2
     - 31
   * - shift FF
     - +355.5
     - 0.0
     - -5.8
     - 31

Insertion is 589.9 ps at most (622.4 ps at dc2c113), within the layout
budget of 620 ps. Skew is 84.5 ps across the block (111.6 ps) and 42.9 ps
within a slice. The worst setup path at SS is ``miss_ready`` into the miss
credit counter, as in the top's sign-off of the same layout. Hold misses
at FF by 5.8 ps inside the spine, on the output ``miss_key[29]`` from the
miss queue's key register; across the slice edges the least hold is
+15.4 ps, into ``gen_slice[2]`` at FF, and the least out of a slice
+29.2 ps, from ``gen_slice[5]``. Inside the slices hold is +5.9 ps at FF and
setup -6.7 ps at SS, the slice view's own paths under the top's clock.

The per-instance table, as ``make flat-timing`` prints it (written by
``scripts/flat_table.py`` from the four sessions of ``tools/flat.mk``):

::

   session  setup WNS  setup TNS  hold WNS  unconstrained  time s  memory MB
  --------  ---------  ---------  --------  -------------  ------  ---------
   func_SS      -48.5    -2827.0      14.2             31      35       2889
   func_FF       90.8        0.0      -5.8             31      33       2929
  shift_SS      107.7        0.0      14.2             31      31       2887
  shift_FF      355.5        0.0      -5.8             31      30       2921

  func_SS: clock insertion (ps) and worst slack across and within each instance (ps)
              instance  sinks    min   mean    max  setup in    out  within  hold in    out  within
  --------------------  -----  -----  -----  -----  --------  -----  ------  -------  -----  ------
  gen_slice[0].u_slice  14467  547.0  562.9  589.9     -27.7   15.5    -6.7    129.9   76.1    23.3
  gen_slice[1].u_slice  14467  546.7  562.6  589.6      12.3   17.7    -6.7    175.4   55.4    23.3
  gen_slice[2].u_slice  14467  539.7  555.6  582.6      54.6  -21.4    -6.7    103.4  123.6    23.3
  gen_slice[3].u_slice  14467  541.0  556.9  583.9      23.7   13.6    -6.7     77.1   59.1    23.3
  gen_slice[4].u_slice  14467  518.4  534.3  561.3      28.3   10.2    -6.7    132.5   81.6    23.3
  gen_slice[5].u_slice  14467  516.9  532.8  559.8      27.2   41.1    -6.7    110.8   66.0    23.3
  gen_slice[6].u_slice  14467  521.7  537.6  564.6      45.3   31.8    -6.7     96.4   96.1    23.3
  gen_slice[7].u_slice  14467  522.2  538.1  565.1      29.8   31.8    -6.7    136.1   68.4    23.3
                 spine  15722  505.4  552.5  588.4     -21.4  -27.7   -48.5     55.4   77.1    14.2

  func_FF: clock insertion (ps) and worst slack across and within each instance (ps)
              instance  sinks    min   mean    max  setup in    out  within  hold in   out  within
  --------------------  -----  -----  -----  -----  --------  -----  ------  -------  ----  ------
  gen_slice[0].u_slice  14467  381.6  398.8  422.3     253.8  260.5   155.5     41.9  39.6     5.9
  gen_slice[1].u_slice  14467  381.4  398.5  422.1     291.5  252.6   155.5     81.8  39.7     5.9
  gen_slice[2].u_slice  14467  374.9  392.1  415.6     303.7  258.6   155.5     15.4  59.6     5.9
  gen_slice[3].u_slice  14467  375.9  393.1  416.6     317.2  265.6   155.5     18.9  44.7     5.9
  gen_slice[4].u_slice  14467  357.0  374.2  397.7     334.1  256.7   155.5     47.0  44.5     5.9
  gen_slice[5].u_slice  14467  355.8  373.0  396.5     324.7  297.6   155.5     36.6  29.2     5.9
  gen_slice[6].u_slice  14467  359.3  376.5  400.0     300.6  260.9   155.5     20.9  49.3     5.9
  gen_slice[7].u_slice  14467  360.7  377.9  401.4     311.2  272.2   155.5     40.2  41.7     5.9
                 spine  15722  343.4  375.3  406.2     252.6  253.8    90.8     29.2  15.4    -5.8

  shift_SS: clock insertion (ps) and worst slack across and within each instance (ps)
              instance  sinks    min   mean    max  setup in     out  within  hold in    out  within
  --------------------  -----  -----  -----  -----  --------  ------  ------  -------  -----  ------
  gen_slice[0].u_slice  14467  547.0  562.9  589.9    6560.5  6481.3  9326.6    129.9   76.1    23.3
  gen_slice[1].u_slice  14467  546.7  562.6  589.6    6727.7  6737.7  9326.6    175.4   55.4    23.3
  gen_slice[2].u_slice  14467  539.7  555.6  582.6    6825.8  6839.5  9326.6    103.4  123.6    23.3
  gen_slice[3].u_slice  14467  541.0  556.9  583.9    6991.2  7008.3  9326.6     77.1   59.1    23.3
  gen_slice[4].u_slice  14467  518.4  534.3  561.3    7095.1  7027.0  9326.6    132.5   81.6    23.3
  gen_slice[5].u_slice  14467  516.9  532.8  559.8    7192.4  7212.6  9326.6    110.8   66.0    23.3
  gen_slice[6].u_slice  14467  521.7  537.6  564.6    7305.2  7417.3  9326.6     96.4   96.1    23.3
  gen_slice[7].u_slice  14467  522.2  538.1  565.1    7457.2  7485.2  9326.6    136.1   68.4    23.3
                 spine  15722  505.4  552.5  588.4    6481.3  6560.5   107.7     55.4   77.1    14.2

  shift_FF: clock insertion (ps) and worst slack across and within each instance (ps)
              instance  sinks    min   mean    max  setup in     out  within  hold in   out  within
  --------------------  -----  -----  -----  -----  --------  ------  ------  -------  ----  ------
  gen_slice[0].u_slice  14467  381.6  398.8  422.3    7212.4  7175.5  9488.8     41.9  39.6     5.9
  gen_slice[1].u_slice  14467  381.4  398.5  422.1    7295.8  7284.3  9488.8     81.8  39.7     5.9
  gen_slice[2].u_slice  14467  374.9  392.1  415.6    7354.9  7373.5  9488.8     15.4  59.6     5.9
  gen_slice[3].u_slice  14467  375.9  393.1  416.6    7436.9  7407.3  9488.8     18.9  44.7     5.9
  gen_slice[4].u_slice  14467  357.0  374.2  397.7    7509.6  7477.7  9488.8     47.0  44.5     5.9
  gen_slice[5].u_slice  14467  355.8  373.0  396.5    7545.9  7574.6  9488.8     36.6  29.2     5.9
  gen_slice[6].u_slice  14467  359.3  376.5  400.0    7629.1  7694.7  9488.8     20.9  49.3     5.9
  gen_slice[7].u_slice  14467  360.7  377.9  401.4    7705.5  7722.9  9488.8     40.2  41.7     5.9
                 spine  15722  343.4  375.3  406.2    7175.5  7212.4   355.5     29.2  15.4    -5.8

  PASS clock insertion func_SS: 589.9 ps in gen_slice[0].u_slice (at most 650)
  PASS clock skew block func_SS: 84.5 ps (at most 120)
  PASS clock skew slice func_SS: 42.9 ps in gen_slice[0].u_slice (at most 60)
  PASS clock insertion shift_SS: 589.9 ps in gen_slice[0].u_slice (at most 650)
  PASS clock skew block shift_SS: 84.5 ps (at most 120)
  PASS clock skew slice shift_SS: 42.9 ps in gen_slice[0].u_slice (at most 60)

Layout of fed14cd
-----------------

``make flat-timing`` (three threads) on the layouts of fed14cd, the mends of
the request credits, register handshake and miss table, built once on eight
threads (run record ``runs/rtl-mends.rst``). Four sessions, 15 to 16 s and
2.9 GB a session.

Insertion is 609.8 ps at most (589.9 ps at 2cac5fd), within 650. Skew is
114.8 ps across the block (84.5 ps at 2cac5fd), within 120, and 49.2 ps
within a slice, within 60. The upper pairs (slices 0 to 3) are clocked about
25 to 30 ps later than the lower ones. Hold is met everywhere, the least
+7.1 ps inside the spine at FF and +20.0 ps across a slice edge (into
``gen_slice[6]`` at FF). Setup at SS misses inside the spine by 53.3 ps (the
top's sign-off paths), into the spine from ``gen_slice[4]`` by 2.1 ps, and
inside every slice by 15.7 ps (the slice view's own paths under the top's
clock).

::

   session  setup WNS  setup TNS  hold WNS  unconstrained  time s  memory MB
  --------  ---------  ---------  --------  -------------  ------  ---------
   func_SS      -53.3    -2204.4      22.8             31      16       2926
   func_FF       89.4        0.0       7.1             31      16       2926
  shift_SS       61.0        0.0      22.8             31      15       2880
  shift_FF      327.7        0.0       7.1             31      16       2886

  func_SS: clock insertion (ps) and worst slack across and within each instance (ps)
              instance  sinks    min   mean    max  setup in   out  within  hold in    out  within
  --------------------  -----  -----  -----  -----  --------  ----  ------  -------  -----  ------
  gen_slice[0].u_slice  14467  559.7  581.7  608.8      57.6  20.6   -15.7     92.6  100.8    30.8
  gen_slice[1].u_slice  14467  560.7  582.7  609.8      58.3  21.2   -15.7    162.9   71.9    30.8
  gen_slice[2].u_slice  14467  552.6  574.7  601.8      93.5  22.7   -15.7     85.3  113.9    30.8
  gen_slice[3].u_slice  14467  553.4  575.5  602.5      80.6  45.6   -15.7    131.2   51.7    30.8
  gen_slice[4].u_slice  14467  527.0  549.0  576.1      52.3  -2.1   -15.7    107.7   86.9    30.8
  gen_slice[5].u_slice  14467  526.8  548.9  575.9      76.6  81.9   -15.7     96.5  101.2    30.8
  gen_slice[6].u_slice  14467  527.7  549.8  576.8      57.9  31.8   -15.7    106.0  133.6    30.8
  gen_slice[7].u_slice  14467  525.2  547.3  574.3      43.1  33.8   -15.7    105.3   65.1    30.8
                 spine  15739  495.0  556.1  600.0      -2.1  43.1   -53.3     51.7   85.3    22.8

  func_FF: clock insertion (ps) and worst slack across and within each instance (ps)
              instance  sinks    min   mean    max  setup in    out  within  hold in   out  within
  --------------------  -----  -----  -----  -----  --------  -----  ------  -------  ----  ------
  gen_slice[0].u_slice  14467  398.3  412.7  429.6     291.9  229.6   113.4     31.9  45.9     8.4
  gen_slice[1].u_slice  14467  399.1  413.6  430.4     300.3  262.2   113.4     65.3  52.6     8.4
  gen_slice[2].u_slice  14467  390.6  405.0  421.9     333.5  241.7   113.4     21.1  63.6     8.4
  gen_slice[3].u_slice  14467  391.3  405.8  422.6     310.2  255.0   113.4     28.5  46.4     8.4
  gen_slice[4].u_slice  14467  370.1  384.5  401.4     305.8  199.2   113.4     32.9  48.6     8.4
  gen_slice[5].u_slice  14467  370.0  384.5  401.4     336.4  288.9   113.4     32.2  56.9     8.4
  gen_slice[6].u_slice  14467  372.0  386.4  403.3     287.9  256.8   113.4     20.0  78.8     8.4
  gen_slice[7].u_slice  14467  368.9  383.3  400.2     282.8  258.4   113.4     28.7  38.7     8.4
                 spine  15739  337.4  375.9  412.8     199.2  282.8    89.4     38.7  20.0     7.1

Findings
--------

The worst setup paths are the spine's own ``rsp_data`` and ``bvh_out_data``
port paths (-425.3 ps at SS), as in the top's own timing. The return lanes
out of the slices miss by up to 86.3 ps (``u_return.ret_data`` of
``gen_slice[2]`` to the head's lane registers), and the request lanes into
``gen_slice[7]`` by 25.5 ps. Inside the slices, setup is -1.3 ps at SS on
``lane_valid[1]`` to ``u_input.entries[32]`` in all eight copies.

Hold fails at FF on the fill broadcast into two slices, by 15.7 ps from
``u_mid.fil_data`` into ``gen_slice[2]`` and by 1.2 ps from
``u_foot.u_fill.held_data`` into ``gen_slice[6]``. Inside the slices, hold
is +5.6 ps at FF, where the slice's own sign-off of the same layout reads
+5.2 ps, so flat timing found nothing worse inside this slice.

With the top's Liberty view of the slice, the top's route stage read
-451.8 ps of setup and -14.9 ps of hold. The view places the slice registers
at 534 to 597 ps at SS, while flat timing puts them at 556 to 636 ps. This
slice layout's own tree (207 to 252 ps at SS) is longer than that of the
views the top was balanced to.

The reset inputs miss their 666.7 ps bound by 25.8 ps in the functional mode
and by 41.8 ps in the shift mode at SS (``rst_core_n`` to
``u_foot.u_reset.mid_rst_n``). The input delay counts from the reference pin
of the mean clock arrival (625.3 ps in the shift mode), and
``-ignore_clock_latency`` does not remove it.

The 31 unconstrained endpoints are the inputs ``csr_addr[1:0]`` and
``csr_wdata[31:3]``, which drive nothing.

OpenSTA as a check
------------------

The same script was run in OpenSTA (``sta``, by ``FLAT_CMD``) for the
functional mode at FF. It took 19 minutes and 9.0 GB, against about 20 s and
2.8 GB. Insertion and the slack within and across every slice edge agreed to
within 0.3 ps, but for the paths out of ``gen_slice[7]`` (hold +58.8 against
+56.7 ps). Port paths differ, because the two timers resolve the reference pin
of the mean clock arrival differently. OpenSTA reads setup at -123.1 ps (TNS
-409.3 ps) on ``bvh_out_data[478]``, where the place-and-route tool reads
-165.3 ps. OpenSTA's reference arrival there is 418.1 ps, against 361.7 ps
plus 14.2 ps of reconvergence credit. OpenSTA counts no unconstrained
endpoints, since the unused inputs end no path. Sign-off times in OpenROAD,
whose timer is OpenSTA, so its port figures are the ones to hold the top to.

Not checked
-----------

Crosstalk is not timed, because the extraction hands coupling to the timer
as capacitance to ground. Only SS and FF were run, and the typical corner
was not. The figures were not compared with a sign-off run of the top, whose
routing is not finished.

Run on the final layouts
------------------------

``make flat-timing`` (two threads) on the slice's final stage of commit
58e8b5e and the top routed at d966ef2, the layouts of the whole sign-off runs.
The 31 unconstrained endpoints are the unread register-port bits
(``csr_addr[1:0]``, ``csr_wdata[31:3]``), which drive nothing.

.. code-block:: text

    session  setup WNS  setup TNS  hold WNS  unconstrained  time s  memory MB
    func_SS     -590.5   -54338.0      -3.6             31      31       2785
    func_FF     -241.7    -4320.2     -12.7             31      22       2785
   shift_SS       82.2        0.0      -3.6             31      26       2778
   shift_FF      346.9        0.0     -12.7             31      20       2780

   func_SS: clock insertion (ps) and worst slack across and within each instance (ps)
               instance  sinks    min   mean    max  setup in    out  within  hold in    out  within
   gen_slice[0].u_slice  14467  586.5  606.6  633.6      37.8  -11.9     5.5     97.0   79.7    16.3
   gen_slice[1].u_slice  14467  586.8  606.9  633.9      13.2   17.0     5.5    173.9   83.9    16.3
   gen_slice[2].u_slice  14467  578.7  598.8  625.8     110.2  -87.5     5.5     55.5   65.4    16.3
   gen_slice[3].u_slice  14467  578.8  598.9  626.0      64.8  -70.9     5.5    138.2   50.1    16.3
   gen_slice[4].u_slice  14467  555.3  575.4  602.4      82.2   43.8     5.5    119.5   58.4    16.3
   gen_slice[5].u_slice  14467  557.4  577.5  604.5      42.3   62.9     5.5    104.4   51.9    16.3
   gen_slice[6].u_slice  14467  554.2  574.3  601.3      48.2   37.0     5.5     95.5  116.0    16.3
   gen_slice[7].u_slice  14467  552.3  572.4  599.4       1.6   48.3     5.5    113.9   67.1    16.3
                  spine  15690  564.1  599.0  645.0     -87.5    1.6  -590.5     50.1   55.5    -3.6

   func_FF: clock insertion (ps) and worst slack across and within each instance (ps)
               instance  sinks    min   mean    max  setup in    out  within  hold in   out  within
   gen_slice[0].u_slice  14467  417.5  430.3  445.9     259.5  216.5   174.4     39.1  39.1     5.0
   gen_slice[1].u_slice  14467  417.5  430.4  445.9     249.4  213.1   174.4     81.2  58.2     5.0
   gen_slice[2].u_slice  14467  409.7  422.5  438.1     340.0  156.6   174.4      3.9  61.0     5.0
   gen_slice[3].u_slice  14467  409.8  422.7  438.2     298.3  173.7   174.4     50.1  30.8     5.0
   gen_slice[4].u_slice  14467  390.9  403.7  419.3     324.1  286.5   174.4     50.3  25.7     5.0
   gen_slice[5].u_slice  14467  393.7  406.6  422.1     293.9  309.5   174.4     36.1  34.0     5.0
   gen_slice[6].u_slice  14467  390.2  403.1  418.7     280.6  277.6   174.4     29.5  67.3     5.0
   gen_slice[7].u_slice  14467  388.8  401.7  417.2     299.5  250.8   174.4     41.1  40.2     5.0
                  spine  15690  380.9  409.0  446.8     156.6  249.4  -241.7     25.7   3.9   -12.7

Clock insertion reaches 645.0 ps at the slow corner (limit 650), the spread
across the block is 92.7 ps (limit 120) and within any one slice 47.1 ps with
its SRAM pins (limit 60). Inside every slice setup and hold are met (+5.5 ps
and +5.0 ps, the slice's own sign-off figures). Boundary paths out of the upper
slices 2 and 3 into the spine miss setup by up to 87.5 ps at SS. Those slices
are clocked about 25 ps later than the lower pairs, and their paths were not
traced further. Hold across every slice edge is
met, the worst +3.9 ps into slice 2 at FF. The remaining misses are the
spine's own, the same head paths as in the top's sign-off.
