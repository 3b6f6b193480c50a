# Power grid settings

export POWER_NET  := vccd1
export GROUND_NET := vssd1
