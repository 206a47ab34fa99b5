Runs
====

Each row is one run of the flow from committed files. Slack is at SS (0.63 V, 100 C) with 5% on-chip variation, the specification's uncertainties and ideal clocks until a tree is built. Overflow and DRC counts exist only from global routing on.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - place-u16
     - 4b02e33
     - ``sova_lane``
     - global placement and repair
     - +30.2
     - 0
     - +14.9
     - not routed
     - not routed
     - 2,972.6
   * - place-u16
     - 4b02e33
     - ``sova_top``
     - global placement and repair
     - +44.1 (sym), +535.2 (fab)
     - 0
     - +53.4
     - not routed
     - not routed
     - 1,207.9
   * - place-u20
     - 4760820
     - ``sova_lane``
     - global placement and repair
     - +61.3
     - 0
     - +18.1
     - not routed
     - not routed
     - 3,065.9
   * - place-u20
     - 4760820
     - ``sova_top``
     - global placement and repair
     - +72.9 (sym), +439.1 (fab)
     - 0
     - +51.1
     - not routed
     - not routed
     - 1,207.9

Records of the runs that decided something:

- ``update_window.rst``: the choice of ``U``
- ``placement.rst``: both levels through placement
