# Core clock period of the speed grade (ps), read by every mode's SDC
set core_period 833
