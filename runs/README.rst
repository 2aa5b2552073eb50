==============================================================================
Runs of the kdh block
==============================================================================

The table lists every run that decided something. Each has a record in this
folder.

===== ================ ========= ========= ====== ========= ===== ========== ========
Run   Stage reached    WNS (ps)  TNS (ps)  Hold   Overflow  DRC   Area (um2) Record
===== ================ ========= ========= ====== ========= ===== ========== ========
001   placement        -118.6    -18,026   --     --        --    121,534    001
002   placement        +40.1     0         --     546 (1)   --    122,869    002
===== ================ ========= ========= ====== ========= ===== ========== ========

Area is the core area. Hold, overflow and DRC need a clock tree and routing,
which have not been run. (1) From a trial global route outside the flow.
