# IF detector flow constraints

# Time the functional mode with scan_en and test_mode free, so that repair buffers their trees and
# later sees the shift paths for hold. Sign-off holds both by case analysis in every mode.
set scan_test_free 1
source constraints/func.sdc
