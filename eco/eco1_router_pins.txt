u_derotator/_17662_/A
