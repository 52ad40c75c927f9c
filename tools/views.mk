# timing sessions of the hand-off views and of the abutted pair
VIEW_THREADS ?= 4
VIEW_SESSION = FLOW_BUILD=$(BUILD_DIR) laypnr -threads $(VIEW_THREADS) -exit
