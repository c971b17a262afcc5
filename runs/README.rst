..
   =============================================================================
   README.rst
   Table of flow runs and their records
   =============================================================================

################
Topsail-PFC Runs
################

Every flow run that decided something is listed below, with the stage it
reached. Slack is at the slow corner (SS, 0.63 V, 100 C) in func mode with 5%
OCV and the 35 ps setup uncertainty, at placement with ideal clocks. Hold,
overflow and DRC figures come with clock trees and routing, which no run has
reached yet. Figures that involve the SRAMs rest on their typical-only
abstracts with a 10% derate and are estimates.

===  ===========  =======  =========  ========  ========  ====  ========  ===  ==========  ===============
Run  Level        Commit   Stage      WNS (ps)  TNS (ps)  Hold  Overflow  DRC  Area (um2)  Record
===  ===========  =======  =========  ========  ========  ====  ========  ===  ==========  ===============
T1   pfc_tile     06248ab  placement  +21.3     0         --    --        --   2,938       Trial placement
T2   pfc_tile     dc67d36  placement  +17.5     0         --    --        --   4,086       Trial placement
C1   pfc_cluster  dc67d36  placement  -28.3     -55.4     --    --        --   7,030       Trial placement
C2   pfc_cluster  5d3a236  placement  -0.02     -0.02     --    --        --   7,133       Trial placement
===  ===========  =======  =========  ========  ========  ====  ========  ===  ==========  ===============

Area is the standard-cell area without macros. T1 has two engines a tile and
T2 three, the count the package now sets. C1 and C2 use the tile views of T2.
