Runs
====

Every run below was made with ``make LEVEL=mtna_top THREADS=8 all``, which
brings the partition and its abstract up to date first. Timing is the
placement estimate at the slow corner with ideal clocks. Overflow and router
DRC count are not given, because no run has been routed yet.

========================= ========= ======== ========= ========= ======== ============ ===========
Run                       Level     Stage    WNS (ps)  TNS (ps)  Hold     Cells        Utilization
========================= ========= ======== ========= ========= ======== ============ ===========
first_placement           mtna_port placed   +51.1     0         +15.6    51,372       80.9%
first_placement           mtna_top  placed   -347.9    -4,616    +18.3    137,215      68.4%
========================= ========= ======== ========= ========= ======== ============ ===========

Records:

- ``first_placement.rst``
