# Equivalence, scan-shift and four-state checks
