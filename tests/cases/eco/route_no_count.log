
[INFO DRT-0195] Start 3rd optimization iteration.
    Completing 10% with 3253 violations.
    elapsed time = 00:00:47, memory = 28071.76 (MB).
    Completing 20% with 3253 violations.
    elapsed time = 00:01:22, memory = 27989.55 (MB).
    Completing 30% with 2337 violations.
    elapsed time = 00:01:56, memory = 28025.33 (MB).
    Completing 40% with 2337 violations.
    elapsed time = 00:02:43, memory = 27924.85 (MB).
    Completing 50% with 2337 violations.
    elapsed time = 00:03:03, memory = 26285.49 (MB).
    Completing 60% with 1478 violations.
    elapsed time = 00:03:58, memory = 27939.88 (MB).
    Completing 70% with 1478 violations.
    elapsed time = 00:04:18, memory = 28062.73 (MB).
    Completing 80% with 774 violations.
    elapsed time = 00:04:44, memory = 28081.29 (MB).
    Completing 90% with 774 violations.
    elapsed time = 00:05:27, memory = 28075.95 (MB).
    Completing 100% with 106 violations.
