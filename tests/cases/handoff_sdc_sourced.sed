# a file that still leans on the sign-off installation
1i source /opt/signoff/sdc.tcl
