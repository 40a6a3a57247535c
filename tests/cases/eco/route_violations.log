[INFO DRT-0195] Start 60th stubborn tiles iteration.
    Completing 10% with 49 violations.
    elapsed time = 00:00:00, memory = 26661.57 (MB).
    Completing 20% with 49 violations.
    elapsed time = 00:00:00, memory = 26661.57 (MB).
    Completing 30% with 49 violations.
    elapsed time = 00:00:00, memory = 26661.57 (MB).
    Completing 40% with 49 violations.
    elapsed time = 00:00:00, memory = 26661.57 (MB).
    Completing 50% with 49 violations.
    elapsed time = 00:00:00, memory = 26661.57 (MB).
    Completing 60% with 49 violations.
    elapsed time = 00:00:00, memory = 26661.57 (MB).
    Completing 70% with 49 violations.
    elapsed time = 00:00:00, memory = 26661.57 (MB).
    Completing 80% with 49 violations.
    elapsed time = 00:00:00, memory = 26661.57 (MB).
    Completing 90% with 49 violations.
    elapsed time = 00:00:00, memory = 26661.57 (MB).
    Completing 100% with 49 violations.
    elapsed time = 00:00:00, memory = 26661.57 (MB).
[INFO DRT-0199]   Number of violations = 49.
Viol/Layer          M1     M2     M3
Metal Spacing        9     31      2
Short                0      3      4
[INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00, memory = 26661.57 (MB), peak = 29270.77 (MB)
Total wire length = 738869 um.
Total wire length on LAYER M1 = 0 um.
Total wire length on LAYER M2 = 112606 um.
Total wire length on LAYER M3 = 278195 um.
Total wire length on LAYER M4 = 128645 um.
