# Feed points of the bumps, written by flow/winslow_iq/pdn.tcl
[power]
sources.VDD = [["M9", 13.958, 16.864], ["M9", 13.958, 23.531], ["M9", 20.625, 16.864], ["M9", 20.625, 23.531], ["M9", 13.958, 116.869], ["M9", 13.958, 123.536], ["M9", 20.625, 116.869], ["M9", 20.625, 123.536], ["M9", 13.958, 216.874], ["M9", 13.958, 223.541], ["M9", 20.625, 216.874], ["M9", 20.625, 223.541], ["M9", 60.627, 63.533], ["M9", 60.627, 70.200], ["M9", 67.294, 63.533], ["M9", 67.294, 70.200], ["M9", 60.627, 163.538], ["M9", 60.627, 170.205], ["M9", 67.294, 163.538], ["M9", 67.294, 170.205], ["M9", 113.963, 16.864], ["M9", 113.963, 23.531], ["M9", 120.630, 16.864], ["M9", 120.630, 23.531], ["M9", 113.963, 116.869], ["M9", 113.963, 123.536], ["M9", 120.630, 116.869], ["M9", 120.630, 123.536], ["M9", 113.963, 216.874], ["M9", 113.963, 223.541], ["M9", 120.630, 216.874], ["M9", 120.630, 223.541], ["M9", 160.632, 63.533], ["M9", 160.632, 70.200], ["M9", 167.299, 63.533], ["M9", 167.299, 70.200], ["M9", 160.632, 163.538], ["M9", 160.632, 170.205], ["M9", 167.299, 163.538], ["M9", 167.299, 170.205], ["M9", 213.968, 16.864], ["M9", 213.968, 23.531], ["M9", 220.635, 16.864], ["M9", 220.635, 23.531], ["M9", 213.968, 116.869], ["M9", 213.968, 123.536], ["M9", 220.635, 116.869], ["M9", 220.635, 123.536], ["M9", 213.968, 216.874], ["M9", 213.968, 223.541], ["M9", 220.635, 216.874], ["M9", 220.635, 223.541], ["M9", 260.637, 63.533], ["M9", 260.637, 70.200], ["M9", 267.304, 63.533], ["M9", 267.304, 70.200], ["M9", 260.637, 163.538], ["M9", 260.637, 170.205], ["M9", 267.304, 163.538], ["M9", 267.304, 170.205], ["M9", 313.973, 16.864], ["M9", 313.973, 23.531], ["M9", 320.640, 16.864], ["M9", 320.640, 23.531], ["M9", 313.973, 116.869], ["M9", 313.973, 123.536], ["M9", 320.640, 116.869], ["M9", 320.640, 123.536], ["M9", 360.642, 63.533], ["M9", 360.642, 70.200], ["M9", 367.309, 63.533], ["M9", 367.309, 70.200], ["M9", 413.978, 16.864], ["M9", 413.978, 23.531], ["M9", 420.645, 16.864], ["M9", 420.645, 23.531], ["M9", 413.978, 116.869], ["M9", 413.978, 123.536], ["M9", 420.645, 116.869], ["M9", 420.645, 123.536], ["M9", 460.647, 63.533], ["M9", 460.647, 70.200], ["M9", 467.314, 63.533], ["M9", 467.314, 70.200]]
sources.VSS = [["M9", 10.624, 66.866], ["M9", 10.624, 73.533], ["M9", 17.291, 66.866], ["M9", 17.291, 73.533], ["M9", 10.624, 166.871], ["M9", 10.624, 173.538], ["M9", 17.291, 166.871], ["M9", 17.291, 173.538], ["M9", 63.960, 13.530], ["M9", 63.960, 20.197], ["M9", 70.627, 13.530], ["M9", 70.627, 20.197], ["M9", 63.960, 113.535], ["M9", 63.960, 120.202], ["M9", 70.627, 113.535], ["M9", 70.627, 120.202], ["M9", 63.960, 213.540], ["M9", 63.960, 220.207], ["M9", 70.627, 213.540], ["M9", 70.627, 220.207], ["M9", 110.629, 66.866], ["M9", 110.629, 73.533], ["M9", 117.296, 66.866], ["M9", 117.296, 73.533], ["M9", 110.629, 166.871], ["M9", 110.629, 173.538], ["M9", 117.296, 166.871], ["M9", 117.296, 173.538], ["M9", 163.965, 13.530], ["M9", 163.965, 20.197], ["M9", 170.632, 13.530], ["M9", 170.632, 20.197], ["M9", 163.965, 113.535], ["M9", 163.965, 120.202], ["M9", 170.632, 113.535], ["M9", 170.632, 120.202], ["M9", 163.965, 213.540], ["M9", 163.965, 220.207], ["M9", 170.632, 213.540], ["M9", 170.632, 220.207], ["M9", 210.634, 66.866], ["M9", 210.634, 73.533], ["M9", 217.301, 66.866], ["M9", 217.301, 73.533], ["M9", 210.634, 166.871], ["M9", 210.634, 173.538], ["M9", 217.301, 166.871], ["M9", 217.301, 173.538], ["M9", 263.970, 13.530], ["M9", 263.970, 20.197], ["M9", 270.637, 13.530], ["M9", 270.637, 20.197], ["M9", 263.970, 113.535], ["M9", 263.970, 120.202], ["M9", 270.637, 113.535], ["M9", 270.637, 120.202], ["M9", 263.970, 213.540], ["M9", 263.970, 220.207], ["M9", 270.637, 213.540], ["M9", 270.637, 220.207], ["M9", 310.639, 66.866], ["M9", 310.639, 73.533], ["M9", 317.306, 66.866], ["M9", 317.306, 73.533], ["M9", 363.975, 13.530], ["M9", 363.975, 20.197], ["M9", 370.642, 13.530], ["M9", 370.642, 20.197], ["M9", 363.975, 113.535], ["M9", 363.975, 120.202], ["M9", 370.642, 113.535], ["M9", 370.642, 120.202], ["M9", 410.644, 66.866], ["M9", 410.644, 73.533], ["M9", 417.311, 66.866], ["M9", 417.311, 73.533], ["M9", 463.980, 13.530], ["M9", 463.980, 20.197], ["M9", 470.647, 13.530], ["M9", 470.647, 20.197], ["M9", 463.980, 113.535], ["M9", 463.980, 120.202], ["M9", 470.647, 113.535], ["M9", 470.647, 120.202]]
