==========
Run table
==========

Each run that decided something is listed below, with the stage it reached
and its figures at that stage. Setup figures are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 35 ps uncertainty, hold at the fast corner.
Area is the standard-cell area without macros. A record of each run stands
beside this table under the run's name.

======================  ==========  =================  ========  =======  =======  ========  =====  ==========  ======================
Run                     Level       Stage reached      WNS (ps)  TNS (ps) Hold     Overflow  DRC    Area (um2)  Commit of the RTL
======================  ==========  =================  ========  =======  =======  ========  =====  ==========  ======================
p01-partitions-placed   rcfl_cbank  detailed place     +73.6     0        +4.9     n/a       n/a    see record  c4e9999
p01-partitions-placed   rcfl_flist  detailed place     +126.7    0        +0.2     n/a       n/a    see record  7253657
======================  ==========  =================  ========  =======  =======  ========  =====  ==========  ======================
