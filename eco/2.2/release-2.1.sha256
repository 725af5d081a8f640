f309fa58a2fef8ed30a844403ec3e12e44b5edac9cd8ac36b35e98394f34035a  6_final.def
