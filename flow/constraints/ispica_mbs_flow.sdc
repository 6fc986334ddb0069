# Ispica-MBS constraints for the flow

# Leave scan_en free, so that the flow also repairs hold on the shift paths
set scan_enable free

source flow/constraints/ispica_mbs_func.sdc
