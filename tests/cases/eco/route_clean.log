[INFO DRT-0195] Start 4th optimization iteration.
    Completing 10% with 116 violations.
    elapsed time = 00:00:02, memory = 27944.87 (MB).
    Completing 20% with 116 violations.
    elapsed time = 00:00:07, memory = 27745.21 (MB).
    Completing 30% with 88 violations.
    elapsed time = 00:00:10, memory = 26153.80 (MB).
    Completing 40% with 88 violations.
    elapsed time = 00:00:16, memory = 28007.07 (MB).
    Completing 50% with 88 violations.
    elapsed time = 00:00:21, memory = 26153.80 (MB).
    Completing 60% with 59 violations.
    elapsed time = 00:00:26, memory = 27954.40 (MB).
    Completing 70% with 59 violations.
    elapsed time = 00:00:30, memory = 28186.91 (MB).
    Completing 80% with 29 violations.
    elapsed time = 00:00:34, memory = 26153.80 (MB).
    Completing 90% with 29 violations.
    elapsed time = 00:00:39, memory = 28084.93 (MB).
    Completing 100% with 1 violations.
    elapsed time = 00:00:48, memory = 26153.80 (MB).
[INFO DRT-0199]   Number of violations = 1.
Viol/Layer          M3
Metal Spacing        1
[INFO DRT-0267] cpu time = 00:04:42, elapsed time = 00:00:49, memory = 26153.80 (MB), peak = 28868.76 (MB)
Total wire length = 747361 um.
Total wire length on LAYER M1 = 0 um.
Total wire length on LAYER M2 = 114118 um.
Total wire length on LAYER M3 = 280431 um.
Total wire length on LAYER M4 = 129924 um.
Total wire length on LAYER M5 = 130937 um.
Total wire length on LAYER M6 = 70269 um.
Total wire length on LAYER M7 = 21680 um.
Total wire length on LAYER M8 = 0 um.
Total wire length on LAYER M9 = 0 um.
Total wire length on LAYER Pad = 0 um.
Total number of vias = 951575.
Up-via summary (total 951575):

-----------------
 Active         0
     M1    257918
     M2    525364
     M3    115039
     M4     30398
     M5     19177
     M6      3679
     M7         0
     M8         0
     M9         0
-----------------
       951575


[INFO DRT-0195] Start 5th guides tiles iteration.
    Completing 100% with 0 violations.
    elapsed time = 00:00:01, memory = 26153.80 (MB).
[INFO DRT-0199]   Number of violations = 0.
[INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 26153.80 (MB), peak = 28868.76 (MB)
Total wire length = 747361 um.
Total wire length on LAYER M1 = 0 um.
Total wire length on LAYER M2 = 114119 um.
Total wire length on LAYER M3 = 280431 um.
Total wire length on LAYER M4 = 129924 um.
Total wire length on LAYER M5 = 130937 um.
Total wire length on LAYER M6 = 70269 um.
Total wire length on LAYER M7 = 21680 um.
Total wire length on LAYER M8 = 0 um.
Total wire length on LAYER M9 = 0 um.
Total wire length on LAYER Pad = 0 um.
Total number of vias = 951577.
Up-via summary (total 951577):

-----------------
 Active         0
