# Lane 0's main tap in the error tests raised from 12 to 20, so that the codes that its errors change saturate
/task automatic configure_error_lanes/,/endtask/s/coef_pack(-3, 12, -4, 1, 0)/coef_pack(-3, 20, -4, 1, 0)/
