Runs
====

Every run of the layout flow or of sign-off that decided something, oldest
first. WNS and TNS are setup at SS with 5% OCV, hold is the worst hold slack
at FF, overflow counts global-route gcell edges over their real capacity, and
DRC is the router's own count. Area is the standard-cell area of the level
without macros, taps and fill. A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level, revision
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `01 <01-trial-placement.rst>`_
     - e81b060
     - slice A
     - placement
     - +26.7
     - 0
     - 
     - 0
     - 
     - 3,504 (synthesis)
   * - `01 <01-trial-placement.rst>`_
     - e81b060
     - slice B
     - placement
     - +15.8
     - 0
     - 
     - 0
     - 
     - 3,504 (synthesis)
   * - `01 <01-trial-placement.rst>`_
     - e81b060
     - top A, 30 um spine
     - global route estimate
     - 
     - 
     - 
     - 1,754
     - 
     - 
   * - `01 <01-trial-placement.rst>`_
     - e81b060
     - top A, 44 um spine
     - placement
     - -108.8
     - -493
     - 
     - 6
     - 
     - 3,864 (synthesis)
   * - `02 <02-first-route.rst>`_
     - ce006fb, trial hooks
     - slice A
     - GDS
     - +25.1
     - 0
     - +9.2
     - 0
     - 0
     - 
   * - `02 <02-first-route.rst>`_
     - ce006fb, trial hooks
     - top A
     - GDS
     - -45.5
     - -63.8
     - -0.9
     - 0
     - 0
     - 
   * - `03 <03-placement-after-fixes.rst>`_
     - ce006fb
     - slice A
     - placement
     - +25.1
     - 0
     - 
     - 0
     - 
     - 
   * - `03 <03-placement-after-fixes.rst>`_
     - ce006fb
     - top A
     - placement
     - +42.7
     - 0
     - 
     - 0
     - 
     - 
   * - `03 <03-placement-after-fixes.rst>`_
     - 01c78df
     - top A
     - GDS
     - +18.3
     - 0
     - +1.2
     - 0
     - 0
     - 
   * - `04 <04-signoff-slice.rst>`_
     - ce006fb
     - slice A
     - sign-off
     - +43.3
     - 0
     - +8.5
     - 0
     - 0
     - 4,566
   * - `05 <05-signoff-top.rst>`_
     - 01c78df
     - top A
     - sign-off
     - +23.8
     - 0
     - -0.5
     - 0
     - 18,756 grid markers
     - 5,876
   * - `06 <06-top-grid-and-hold.rst>`_
     - 01c78df, M5 pitch 2.7 um
     - top A
     - sign-off ``ir``, ``slack``
     - +25.7 (flow)
     - 0
     - -6.7
     - 0
     - 
     - 
   * - `07 <07-slice-record.rst>`_
     - d908eb6 and a testbench being edited
     - slice A
     - sign-off, recorded
     - +43.3
     - 0
     - +8.5
     - 0
     - 0
     - 4,566
   * - `08 <08-top-record.rst>`_
     - 3073da7
     - top A
     - sign-off, recorded
     - +31.5
     - 0
     - -6.7
     - 0
     - 18,831 grid markers
     - 5,558
   * - `09 <09-slice-rebuilt.rst>`_
     - 2432114
     - slice A
     - sign-off
     - +33.2
     - 0
     - +7.8
     - 0
     - 0
     - 4,593
   * - `10 <10-top-grid-m7.rst>`_
     - 27970b2
     - top A
     - sign-off ``slack``, ``drc``, ``ir``, ``grid``
     - +8.9
     - 0
     - +5.0
     - 0
     - 0
     - 
   * - `11 <11-hold-repair-stage.rst>`_
     - 9a5fb0d
     - top A, top B
     - sign-off ``slack``
     - +5.3, +21.1
     - 0
     - +9.1, +8.0
     - 0
     - 0
     - 
   * - `12 <12-signoff-all.rst>`_
     - 351f439 (A), 380f63d (B)
     - slice A, slice B, top A, top B
     - sign-off, recorded
     - +37.7, +25.5, +5.3, +21.1
     - 0
     - +7.9, +8.5, +9.1, +8.0
     - 0
     - 0
     - 4,595, 4,654, 5,503, 5,592
   * - `13 <13-signoff-pass.rst>`_
     - 9d9d7ac (slices), 951a4f7 (tops)
     - slice A, slice B, top A, top B
     - sign-off, recorded, PASS
     - +37.7, +25.5, +5.3, +21.1
     - 0
     - +7.9, +8.5, +9.1, +8.0
     - 0
     - 0
     - 4,595, 4,654, 5,503, 5,592
   * - `14 <14-closure.rst>`_
     - 61080df
     - slice A, slice B, top A, top B
     - ``make signoff`` from an empty build, recorded, PASS
     - +37.7, +25.5, +5.3, +21.1
     - 0
     - +7.9, +8.5, +9.1, +8.0
     - 0
     - 0
     - 4,595, 4,654, 5,503, 5,592
   * - `15 <15-release.rst>`_
     - 7ae266a
     - slice A, slice B, top A, top B
     - ``make signoff`` from an empty build, ``--release``, PASS
     - +37.7, +25.5, +5.3, +21.1
     - 0
     - +7.9, +8.5, +9.1, +8.0
     - 0
     - 0
     - 4,595, 4,654, 5,503, 5,592
   * - `16 <16-eco-search-limit.rst>`_
     - 779a534
     - ECO top A, ECO top B
     - search-limit ECO on the routed release 1.0 top, flow figures
     - +1.8, +16.4
     - 0
     - +5.6, +4.1 (guarded inputs)
     - 0
     - 0
     - 
   * - `17 <17-record-1.1.rst>`_
     - a04dcbd
     - slice A, slice B, top A, ECO top A, ECO top B
     - ``make signoff`` from an empty build, ``--record``; PASS but top B (killed)
     - +37.7, +25.5, +5.3, +8.3, +18.9
     - 0
     - +7.9, +8.5, +9.1, +9.5, +8.0
     - 0
     - 0
     - 4,595, 4,654, 5,503, 5,525, 5,614
   * - `18 <18-release-1.1.rst>`_
     - a34da91
     - slice A, slice B, top A, top B, ECO top A, ECO top B
     - ``make signoff`` from an empty build, ``--release``, PASS
     - +37.7, +25.5, +5.3, +21.1, +8.3, +18.9
     - 0
     - +7.9, +8.5, +9.1, +8.0, +9.5, +8.0
     - 0
     - 0
     - 4,595, 4,654, 5,503, 5,592, 5,525, 5,614
   * - `19 <19-record-1.2.rst>`_
     - aa762a0 (ECO inputs)
     - slice A, slice B, ECO top A, ECO top B
     - release 1.2's ECO, sign-off ``--record`` at the ECO top; FAIL at lock, levels and the cells-added goal only
     - +37.7, +25.5, +5.5, +18.9
     - 0
     - +7.9, +8.5, +9.4, +8.1
     - 0
     - 0
     - 4,595, 4,654, 5,526, 5,615
   * - `20 <20-release-1.2.rst>`_
     - b30bc95
     - slice A, slice B, top A, top B (ECO tops stopped)
     - ``make signoff`` from an empty build, ``--release``; PASS at slices and release 1.0 tops, ECO tops stopped before drc, faults and record
     - +37.7, +25.5, +5.3, +21.1, (ECO tops: no report)
     - 0
     - +7.9, +8.5, +9.1, +8.0, (ECO tops: no report)
     - 0
     - 0
     - 4,595, 4,654, 5,503, 5,592
   * - `21 <21-release-1.2.rst>`_
     - 50535b2
     - slice A, slice B, top A, top B, ECO top A, ECO top B
     - ``make signoff`` from an empty build, ``--release``, PASS
     - +37.7, +25.5, +5.3, +21.1, +5.5, +18.9
     - 0
     - +7.9, +8.5, +9.1, +8.0, +9.4, +8.1
     - 0
     - 0
     - 4,595, 4,654, 5,503, 5,592, 5,526, 5,615
