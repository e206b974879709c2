0,/\.\\VDDARRAY! (VDD)/s//.\\VDDARRAY! (VSS)/
